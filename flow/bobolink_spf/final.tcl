# ============================================================================
# final.tcl   Repair on routed wires, fillers, checks and outputs
# ============================================================================

source [file join [file dirname [file normalize [info script]]] setup.tcl]

open_stage_corners 5_route
file mkdir $reports_dir

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

set rc_rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# ----------------------------------------------------------------------------
# Trunk balance on extracted wires
# ----------------------------------------------------------------------------

# Extraction finds the register tree some 40 ps earlier against the slice
# pins than the placement estimates did, so the trunk is balanced once more
# on the routed design. Only the new pads move in legalization, and their
# nets are routed incrementally.
set placed {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend placed $inst
    }
}
global_route -start_incremental
balance_clock_trunk_routed $reports_dir/6_balance.spef
delay_late_gates $gate_setup_target $trunk_pad_delay $gate_pads_most
foreach inst $placed {
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $placed {
    $inst setPlacementStatus PLACED
}
global_route -end_incremental
detailed_route -output_drc $reports_dir/6_final_eco_drc.rpt -verbose 0

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------

# The repair and the incremental route behind it are the router's own step,
# kept with its settings.
unset_dont_use $hold_cells
tool_settings final_repair
set_dont_use $hold_cells

# ----------------------------------------------------------------------------
# Hold buffers off near misses, hold pads at the slice and fill pins
# ----------------------------------------------------------------------------

global_route -start_incremental
trim_hold_buffers $trim_hold_margin $trim_port_hold_margin $trim_delay_ratios $trim_setup_target

# Ends that sign-off read short of setup with hold to spare lose hold
# buffers within that room (make setup-eco-list).
if {[file exists $setup_eco_file]} {
    trim_listed_hold $setup_eco_file $trim_delay_ratios
}
set placed {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend placed $inst
    }
}

# Hold into a slice pin is judged against the slice view's hold time of
# some 100 ps at FF. On the short back-end fill nets sign-off read up to
# 27 ps less slack than the router's two-corner session, from its
# extraction and from the register that sets the port budgets' reference,
# so the pads keep that much more in hand at the slice clock pins.
set_clock_uncertainty -hold [expr {$hold_uncertainty + $slice_hold_margin}] [get_pins u_slice*/clk]
set padded [pad_slice_hold $hold_pad_cell $hold_pad_room]
unset_clock_uncertainty -hold [get_pins u_slice*/clk]
pad_fill_hold $fill_hold_cells $fill_hold_margin

# Ends that sign-off read short of hold on this flow's layout get delay
# cells, from the list that its tables gave (make hold-eco-list).
if {[file exists $hold_eco_file]} {
    pad_listed_hold $hold_eco_file $hold_eco_cells $hold_eco_room $hold_eco_clear
}

foreach inst $placed {
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $placed {
    $inst setPlacementStatus PLACED
}
global_route -end_incremental
detailed_route -output_drc $reports_dir/6_final_pad_drc.rpt -verbose 0

# ----------------------------------------------------------------------------
# Fillers
# ----------------------------------------------------------------------------

filler_placement $filler_cells
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_antennas -report_file $reports_dir/6_final_antennas.rpt
tool_settings final_checks

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

save_stage $pnr_dir 6_final
write_def     $pnr_dir/6_final.def
write_verilog $pnr_dir/6_final.v
write_sdc     $pnr_dir/6_final.sdc

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $rc_rules
write_spef $pnr_dir/6_final.spef

set report $reports_dir/6_final.rpt
report_checks -path_delay max -group_path_count 5 > $report
report_checks -path_delay min -group_path_count 5 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report

report_wns
report_tns
report_worst_slack -min
report_design_area
