# ============================================================================
# final.tcl   Slice fillers, layout checks and hand-off files
# ============================================================================

source [file join [file dirname [file normalize [info script]]] setup.tcl]

load_stage_corners $pnr_dir 6_route $corners $macros
set ::clock_tree_built 1
read_sdc $sdc_file
set_platform_rc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Fillers
# ----------------------------------------------------------------------------

# Plain fillers only: a decap cell placed after routing can break the
# spacing to the wires above it.
filler_placement $fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Layout checks
# ----------------------------------------------------------------------------

tool_settings final

set antenna_count [check_antennas -report_file [file join $reports_dir 6_final_antenna.rpt]]
drt::check_drc -output_file [file join $reports_dir 6_final_drc.rpt]
set drc_count 0
set drc_report [open [file join $reports_dir 6_final_drc.rpt] r]
foreach line [split [read $drc_report] \n] {
    if {[string match "violation type:*" $line]} {
        incr drc_count
    }
}
close $drc_report
puts "final: $drc_count DRC violations, $antenna_count antenna violations"

# ----------------------------------------------------------------------------
# Hand-off files
# ----------------------------------------------------------------------------

# Written ahead of extraction, which drops the router's patches.
save_stage $pnr_dir 6_final
write_def [stage_path $pnr_dir 6_final def]
write_verilog -remove_cells $physical_cells [stage_path $pnr_dir 6_final v]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# The port budgets take their reference register from the clock arrivals
# at the time the constraints are read, so they are read again on the
# extracted wires.
extract_parasitics -ext_model_file $rc_rules
write_spef [stage_path $pnr_dir 6_final spef]
read_spef [stage_path $pnr_dir 6_final spef]
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set report [file join $reports_dir 6_final.rpt]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report
report_checks -path_delay min -group_path_count 5 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_clock_skew >> $report
foreach view $corners {
    report_checks -path_delay max -corner $view >> $report
    report_checks -path_delay min -corner $view >> $report
}
report_wns
report_tns
report_worst_slack -min
report_design_area
report_clock_skew
report_memory_clocks [file join $reports_dir 6_final_memories.rpt] $ram_master

if {$drc_count > 0 || $antenna_count > 0} {
    error "final: $drc_count DRC and $antenna_count antenna violations"
}
