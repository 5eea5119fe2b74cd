# ============================================================================
# clock.tcl   Clock trees from the inner corner, hold repair
# ============================================================================

source [file join [file dirname [file normalize [info script]]] setup.tcl]

open_stage 3_place
file mkdir $reports_dir

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# The platform prices clock wires at 51 ohm/um, the routed trunk on M5 and
# above has about 19, so the tree is sized for the layer it will use.
set_wire_rc -clock -layer M5

# clk reaches the eight slice pins and the top logic from the corner; the
# slice views carry each slice's own insertion delay, which the tree
# balances against the top's flops.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R \
    -buf_list {BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
    -max_skew 60

# Port budgets count from the mean clock arrival at the port registers,
# which exists only once the tree is built, so the constraints are read
# again.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing repair behind the tree
# ----------------------------------------------------------------------------

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Outputs and reports
# ----------------------------------------------------------------------------

save_stage $pnr_dir 4_clock
write_def [stage_path $pnr_dir 4_clock def]

set report $reports_dir/4_clock.rpt
report_clock_skew > $report
report_clock_latency >> $report
report_checks -path_delay max -group_path_count 5 >> $report
report_checks -path_delay min -group_path_count 5 >> $report
report_design_area >> $report

report_clock_skew
report_wns
report_tns
report_worst_slack -min
report_design_area
