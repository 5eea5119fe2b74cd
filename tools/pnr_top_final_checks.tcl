# ============================================================================
# pnr_top_final_checks.tcl   Router's wiring and rule checks on the top
# ============================================================================

check_wiring
drt::check_drc -output_file $::reports_dir/6_final_drc.rpt
