# ============================================================================
# eco.tcl   One ECO round on a saved top database
# ============================================================================

source [file join [file dirname [file normalize [info script]]] setup.tcl]

set eco_stage [env_or TOP_ECO_STAGE 4_clock]
set eco_edits [env_or TOP_ECO_EDITS ""]

open_stage $eco_stage
set block [ord::get_db_block]
file mkdir $reports_dir

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

# Cells that were placed before the round are locked, so that only new and
# resized cells move when the round is legalized.
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}

if {$eco_edits ne ""} {
    source $eco_edits
}

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Outputs and reports
# ----------------------------------------------------------------------------

save_stage $pnr_dir 5_eco
write_def [stage_path $pnr_dir 5_eco def]

set report $reports_dir/5_eco.rpt
report_checks -path_delay max -group_path_count 5 > $report
report_checks -path_delay min -group_path_count 5 >> $report
report_design_area >> $report

report_wns
report_tns
report_worst_slack -min
