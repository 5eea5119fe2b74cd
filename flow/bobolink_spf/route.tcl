# ============================================================================
# route.tcl   Top detailed route
# ============================================================================

source [file join [file dirname [file normalize [info script]]] setup.tcl]

open_stage_corners 5_groute
file mkdir $reports_dir

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
tool_settings route

# The guides are made again from the saved design, which keeps no guides.
global_route -congestion_iterations 50 \
    -congestion_report_file $reports_dir/5_route_congestion.rpt

detailed_route -output_drc $reports_dir/5_route_drc.rpt -verbose 1
tool_settings route_finish

save_stage $pnr_dir 5_route
