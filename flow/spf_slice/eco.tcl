# ============================================================================
# eco.tcl   Edits and incremental repair on a saved slice stage
# ============================================================================

source [file join [file dirname [file normalize [info script]]] setup.tcl]

set eco_from  [env_or SLICE_ECO_FROM 4_clock]
set eco_edits [env_or SLICE_ECO_EDITS ""]
set eco_name  [env_or SLICE_ECO_NAME ${eco_from}_eco]

load_stage $pnr_dir $eco_from $corner $macros
set ::clock_tree_built [expr {![string match {[123]_*} $eco_from]}]
read_sdc $sdc_file
set_platform_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
if {$::clock_tree_built} {
    set_wire_rc -clock -layer M5
    set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

# Cells that stand now keep their places; only new and resized cells move.
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

if {$eco_edits ne ""} {
    source $eco_edits
}

repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
if {$::clock_tree_built} {
    repair_timing -hold -hold_margin $hold_margin
}
detailed_placement

foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_wns
report_tns
report_worst_slack -min
report_design_area

# new buffers join the supply nets
global_connect
save_stage $pnr_dir $eco_name
write_def [stage_path $pnr_dir $eco_name def]
