# ============================================================================
# clock.tcl   Clock trunk, register trees and repair behind them
# ============================================================================

source [file join [file dirname [file normalize [info script]]] setup.tcl]

open_stage 3_place
set block [ord::get_db_block]
file mkdir $reports_dir

# The platform prices clock wires at 51 ohm/um, the routed trunk on M5 and
# above has about 19, so the tree is sized for the layer it will use.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Register trees
# ----------------------------------------------------------------------------

# The slice pins are taken off clk first, so that the tree builder sees the
# top's registers and clock gates alone.
set slice_clocks [detach_macro_clocks spf_slice clk]

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -max_skew $clock_max_skew

set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_x   [microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set root_y   [expr {[microns [$port_box yMin]] - 2.0}]
set port_net [$block findNet clk]

# The register tree is fed through one buffer at the port, in front of
# which its delay against the slices is added.
set top_root [lindex [$port_net getITerms] 0]
set top_feed [place_buffer clk_top_feed $trunk_pad_buffer $port_net $root_x [expr {$root_y - 3.0}]]
$top_root disconnect
$top_root connect [[$top_feed findITerm Y] getNet]

# ----------------------------------------------------------------------------
# Trunk to the slice clock pins
# ----------------------------------------------------------------------------

set trunk_root [place_buffer clk_trunk_root $trunk_root_buffer $port_net $root_x $root_y]
set trunk_net  [[$trunk_root findITerm Y] getNet]

# Each chain runs from the root along the channel in front of its slice's
# clock pin, at half a channel from the slice edge, and ends in a buffer
# beside the pin.
foreach record $slice_clocks {
    lassign $record name pin_name old_net
    set inst [$block findInst $name]
    set pin  [$inst findITerm $pin_name]
    lassign [iterm_location $pin] pin_x pin_y
    set pin_x [microns $pin_x]
    set pin_y [microns $pin_y]
    set middle_x [expr {([instance_box $name xmin] + [instance_box $name xmax]) / 2.0}]
    set lane_x   [expr {$pin_x + ($pin_x > $middle_x ? 1 : -1) * $channel_max / 2.0}]

    set points [list [list $root_x $root_y] [list $lane_x $root_y] [list $lane_x $pin_y]]
    set last [buffer_path clk_trunk_$name $trunk_buffer $trunk_net $points $trunk_step]
    $pin connect $last
}
tool_settings clock_trunk

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------

set_propagated_clock [all_clocks]
balance_clock_trunk place

detailed_placement
estimate_parasitics -placement
write_clock_report $reports_dir/4_clock_tree.rpt

# ----------------------------------------------------------------------------
# Scan order by clock leaf
# ----------------------------------------------------------------------------

# Chains stitched by place hop between leaves at almost every flop, and
# each hop took hold buffers for the variation of two branches of the tree.
if {$scan_by_leaf} {
    group_chains_by_leaf $clk_chain_in $clk_chain_out $scan_last_avoid
    group_chains_by_leaf $hclk_chain_in $hclk_chain_out $scan_last_avoid
}

# ----------------------------------------------------------------------------
# Timing repair behind the tree
# ----------------------------------------------------------------------------

# Port budgets count from the mean clock arrival at the port registers,
# which exists only once the tree is built, so the constraints are read
# again.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin
repair_hold
detailed_placement
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Outputs and reports
# ----------------------------------------------------------------------------

save_stage $pnr_dir 4_clock
write_def [stage_path $pnr_dir 4_clock def]

estimate_parasitics -placement
set report $reports_dir/4_clock.rpt
report_clock_skew > $report
report_checks -path_delay max -group_path_count 5 >> $report
report_checks -path_delay min -group_path_count 5 >> $report
report_design_area >> $report

report_wns
report_tns
report_worst_slack -min
report_design_area
