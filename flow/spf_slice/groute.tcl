# ============================================================================
# groute.tcl   Slice global route and repair on its wires
# ============================================================================

source [file join [file dirname [file normalize [info script]]] setup.tcl]

load_stage_corners $pnr_dir 4_clock $corners $macros
set ::clock_tree_built 1
read_sdc $sdc_file
set_platform_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set_propagated_clock [all_clocks]
tool_settings groute

foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

global_route \
    -congestion_report_file [file join $reports_dir 5_groute_congestion.rpt] \
    -verbose

# The port budgets take their reference register from the clock arrivals
# at the time the constraints are read, so they are read again on the
# wires of the route.
estimate_parasitics -global_routing
read_sdc $sdc_file
set_propagated_clock [all_clocks]
puts "before repair"
report_wns
report_tns
report_worst_slack -min

# ----------------------------------------------------------------------------
# Repair on the global route
# ----------------------------------------------------------------------------

# Hold is repaired on the shift paths as well, as after the tree.
unset_case_analysis [get_ports scan_en]

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental \
    -congestion_report_file [file join $reports_dir 5_groute_incremental_congestion.rpt]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set report [file join $reports_dir 5_groute.rpt]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report
report_checks -path_delay min -group_path_count 5 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "after repair"
report_wns
report_tns
report_worst_slack -min
report_design_area

# new buffers join the supply nets
global_connect
save_stage $pnr_dir 5_groute
