# ============================================================================
# route.tcl   Slice detailed route and repair on extracted wires
# ============================================================================

source [file join [file dirname [file normalize [info script]]] setup.tcl]

load_stage_corners $pnr_dir 5_groute $corners $macros
set ::clock_tree_built 1
read_sdc $sdc_file
set_platform_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

detailed_route \
    -output_drc [file join $reports_dir 6_route_drc.rpt] \
    -verbose 1

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------

# The constraints are read again on the extracted wires, which set the
# port budgets' reference register.  Hold is repaired on the shift paths
# as well, as after the tree.
extract_parasitics -ext_model_file $rc_rules -for_timing
read_sdc $sdc_file
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
tool_settings route

# Extraction drops the router's patches, so the stage is saved ahead of it.
global_connect
save_stage $pnr_dir 6_route

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $rc_rules -for_timing
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set report [file join $reports_dir 6_route.rpt]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report
report_checks -path_delay min -group_path_count 5 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_wns
report_tns
report_worst_slack -min
report_design_area
