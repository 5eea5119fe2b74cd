# ============================================================================
# clock.tcl   Slice clock tree and timing repair after it
# ============================================================================

source [file join [file dirname [file normalize [info script]]] setup.tcl]

load_stage $pnr_dir 3_place $corner $macros
read_sdc $sdc_file
set_platform_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

# The kit's clock wire value is M2's; the trunks go on M5, at a third of it.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

set memory_clocks [detach_macro_clocks $ram_master clk]

clock_tree_synthesis \
    -root_buf BUFx12_ASAP7_75t_R \
    -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R} \
    -sink_clustering_enable \
    -sink_clustering_size 20 \
    -sink_clustering_max_diameter 40

attach_macro_clocks $memory_clocks BUFx6f_ASAP7_75t_R
detailed_placement

# ----------------------------------------------------------------------------
# Repair against the built tree
# ----------------------------------------------------------------------------

# The port budgets count from the mean arrival at the port registers, so
# the constraints are read again once the tree stands.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# The scan enable is left free, so that hold repair covers the shift paths
# from QN to SI as well.  Sign-off holds it by case analysis in each mode.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set report [file join $reports_dir 4_clock.rpt]
report_clock_skew > $report
report_clock_latency >> $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded >> $report
report_checks -path_delay min -group_path_count 5 >> $report
report_clock_skew

report_memory_clocks [file join $reports_dir 4_clock_memories.rpt] $ram_master

report_wns
report_tns
report_worst_slack -min
report_design_area

# new buffers join the supply nets
global_connect
save_stage $pnr_dir 4_clock
write_def [stage_path $pnr_dir clocked def]
