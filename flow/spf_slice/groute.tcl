# ============================================================================
# groute.tcl   Slice global route and its overflow
# ============================================================================

source [file join [file dirname [file normalize [info script]]] setup.tcl]

load_stage $pnr_dir 4_clock $corner $macros
set ::clock_tree_built 1
read_sdc $sdc_file
set_platform_rc
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set_propagated_clock [all_clocks]

set_global_routing_layer_adjustment $min_layer-$max_layer 0.25

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

global_route \
    -congestion_report_file [file join $reports_dir 5_groute_congestion.rpt] \
    -allow_congestion \
    -verbose

estimate_parasitics -global_routing
report_wns
report_tns
report_worst_slack -min

save_stage $pnr_dir 5_groute
