# ============================================================================
# groute.tcl   Top global route and repair on its wires
# ============================================================================

source [file join [file dirname [file normalize [info script]]] setup.tcl]

open_stage_corners 4_clock
file mkdir $reports_dir

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
tool_settings groute

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

global_route -verbose -congestion_iterations 50 \
    -congestion_report_file $reports_dir/5_groute_congestion.rpt

estimate_parasitics -global_routing
report_wns
report_tns
report_worst_slack -min

# ----------------------------------------------------------------------------
# Repair on global-route wires
# ----------------------------------------------------------------------------

# The scan enable is constant under the functional constraints, which would
# leave the slew of its tree unrepaired, so the case is lifted meanwhile.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin

# Hold is repaired on placement estimates. Global route detoured clock nets
# through the crowded channel between u_slice5 and u_slice6 by up to 377 ps
# at SS (run top_closure2), and repair padded the link stages' data inputs
# there against that clock: 479 delay cells in the channel, against 90 in
# release 1.1, and detailed routing then left 5,278 violations in it. The
# clock wires are priced on M5, as when the tree was built.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
repair_hold
estimate_parasitics -global_routing

# Repair took placement's buffer off mf_ready's net and left the port on
# two gates (run top_link_chains), so ports get their buffers again.
buffer_logic_ports $port_buffer $be_buffer
detailed_placement
check_placement -verbose
global_connect

# Routes of moved and new cells are made again.
global_route -verbose -congestion_iterations 50 \
    -congestion_report_file $reports_dir/5_groute_congestion.rpt
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Outputs and reports
# ----------------------------------------------------------------------------

save_stage $pnr_dir 5_groute

set report $reports_dir/5_groute.rpt
report_checks -path_delay max -group_path_count 5 > $report
report_checks -path_delay min -group_path_count 5 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report

report_wns
report_tns
report_worst_slack -min
report_design_area
report_wire_length -summary -global_route
