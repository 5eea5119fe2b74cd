# ============================================================================
# report.tcl   Clock figures and slack of the final top, one corner
# ============================================================================

source [file join [file dirname [file normalize [info script]]] setup.tcl]

# The clock figures are taken with the slow corner alone, because a session
# with several corners mixes their latencies.
open_stage 6_final
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $pnr_dir/6_final.spef

write_clock_report $reports_dir/6_final_clock_tree.rpt

set report $reports_dir/6_final_slack.rpt
report_checks -path_delay max -group_path_count 1 -format end > $report
report_checks -path_delay min -group_path_count 1 -format end >> $report
report_tns >> $report
report_clock_skew >> $report
puts [read [set in [open $report]]]
close $in
