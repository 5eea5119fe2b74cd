# ============================================================================
# place.tcl   Scan stitching, timing-driven placement and repair
# ============================================================================

source [file join [file dirname [file normalize [info script]]] setup.tcl]

load_stage $pnr_dir 2_pdn $corner $macros
read_sdc $sdc_file
set_platform_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
file mkdir $reports_dir
tool_settings place

# ----------------------------------------------------------------------------
# First placement and scan chains
# ----------------------------------------------------------------------------

# The chains follow this placement, so it needs no timing.
global_placement -density $place_density -skip_io

stitch_scan_chains $scan_in_ports $scan_out_ports $scan_lanes $scan_last_avoid
buffer_scan_enable scan_en $scan_buffer $scan_fanout
drive_output_ports $pin_driver $pin_driver_inset
buffer_logic_ports $port_buffer

# ----------------------------------------------------------------------------
# Timing-driven placement
# ----------------------------------------------------------------------------

# The placer judges routes with the router's own capacity, so that it
# spreads the cells where the global route would overflow.
foreach {layer adjustment} $route_reserve {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_placement -density $place_density -timing_driven -routability_driven \
    -routability_target_rc_metric $routability
return_pin_drivers
detailed_placement
estimate_parasitics -placement

repair_design
detailed_placement
improve_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set report [file join $reports_dir 3_place.rpt]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report
report_checks -path_delay min -group_path_count 5 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_wns
report_tns
report_worst_slack -min
report_design_area

# new buffers join the supply nets
global_connect
save_stage $pnr_dir 3_place
write_def [stage_path $pnr_dir placed def]
write_verilog [stage_path $pnr_dir 3_place v]
