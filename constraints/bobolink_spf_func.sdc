# ============================================================================
# bobolink_spf_func.sdc   Top level, functional mode
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================

set clk_period  851
set hclk_period 2000

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# Scan enable is tied off by the tester in functional mode.
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Drivers, loads and derates
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM has a typical view alone, so it gets 10% where it is loaded.
set sram [get_lib_cells -quiet */fakeram_256x128]
if {[llength $sram]} {
    set_timing_derate -early -cell_delay 0.90 $sram
    set_timing_derate -late  -cell_delay 1.10 $sram
}

# ============================================================================
# Port budgets, from the mean clock arrival at the port registers
# ============================================================================

source /opt/signoff/sdc.tcl
set core   [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Host interface
set host_in  [get_ports -filter "direction == input"  {hc_* hd_*}]
set host_out [get_ports -filter "direction == output" {hc_* hd_*}]
set_input_delay  {*}$core -max 300 $host_in
set_input_delay  {*}$core -min 0   $host_in
set_output_delay {*}$core -max 300 $host_out
set_output_delay {*}$core -min 0   $host_out

# Back ends and miss forward
set far_in  [get_ports -filter "direction == input"  {be* mf_*}]
set far_out [get_ports -filter "direction == output" {be* mf_*}]
set_input_delay  {*}$core -max 425 $far_in
set_input_delay  {*}$core -min 0   $far_in
set_output_delay {*}$core -max 425 $far_out
set_output_delay {*}$core -min 0   $far_out

# AHB-Lite
set ahb_in  [get_ports -filter "direction == input"  ahb_*]
set ahb_out [get_ports -filter "direction == output" ahb_*]
set_input_delay  {*}$fabric -max 900 $ahb_in
set_input_delay  {*}$fabric -min 0   $ahb_in
set_output_delay {*}$fabric -max 900 $ahb_out
set_output_delay {*}$fabric -min 0   $ahb_out

# Scan chains
# Scan ports carry no functional data, but they stay timed at half a period.
# Chain 79 is the top's chain on hclk, all others are on clk.
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 79} {incr chain} {
    lappend core_scan_in  "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_in    [get_ports $core_scan_in]
set core_scan_out   [get_ports $core_scan_out]
set fabric_scan_in  [get_ports {scan_in[79]}]
set fabric_scan_out [get_ports {scan_out[79]}]
set_input_delay  {*}$core   -max [expr {$clk_period / 2.0}]  $core_scan_in
set_input_delay  {*}$core   -min 0                           $core_scan_in
set_output_delay {*}$core   -max [expr {$clk_period / 2.0}]  $core_scan_out
set_output_delay {*}$core   -min 0                           $core_scan_out
set_input_delay  {*}$fabric -max 900                         $fabric_scan_in
set_input_delay  {*}$fabric -min 0                           $fabric_scan_in
set_output_delay {*}$fabric -max 900                         $fabric_scan_out
set_output_delay {*}$fabric -min 0                           $fabric_scan_out

# ============================================================================
# Resets
# ============================================================================

# Both resets assert asynchronously and are released through two-stage
# synchronizers, so they carry no input delay. Each also gates its domain's
# ready and valid outputs at once. One period of its own clock bounds every
# path from each, output budgets included, and hold is not checked because
# the synchronizers resolve the release.
set_max_delay -ignore_clock_latency -from [get_ports rst_n]   $clk_period
set_max_delay -ignore_clock_latency -from [get_ports hresetn] $hclk_period
set_false_path -hold -from [get_ports {rst_n hresetn}]

# Each slice takes the synchronized core reset as an asynchronous input and
# bounds it to one core period inside. The top reaches the slice pins within
# half a period, so every slice leaves reset in the synchronizer's cycle or
# the next, before the top sends its first operation.
set_max_delay -ignore_clock_latency -to [get_pins u_slice*/rst_n] [expr {$clk_period / 2.0}]

# Each slice gates beN_ra_valid, beN_fl_credit and beN_link_up with its rst_n,
# which comes from the reset stage in its link. The stage falls only
# through its asynchronous clear, so its clocked edge is the release alone.
# The slice registers rst_n before its own reset, so the registers behind
# the gate still load their reset value of 0 at the two edges after the
# release, and the release cannot change those outputs before the second
# edge. Its setup is taken at that edge and hold stays at the launch edge.
# Assertion a_release_quiet in bobolink_spf checks the two quiet cycles at
# every release in the testbench.
set slice_reset_stages [get_pins {g_link*u_link.slice_rst_n*/CLK}]
set slice_gated_ports  [get_ports {be*_ra_valid be*_fl_credit be*_link_up}]
set_multicycle_path -setup 2 -from $slice_reset_stages -to $slice_gated_ports
set_multicycle_path -hold  1 -from $slice_reset_stages -to $slice_gated_ports

# The same gate holds the slice's rs_valid, rs_credit, dt_valid and ev_
# valid, fill-error and time-out outputs, which the link stage registers.
# Assertion a_release_quiet_link checks their two quiet cycles.
set slice_gated_links [get_pins {g_link*u_link.core_rs_valid*/D g_link*u_link.core_rs_credit*/D
                                 g_link*u_link.core_dt_valid*/D g_link*u_link.core_ev_valid*/D
                                 g_link*u_link.core_ev_fill_error*/D g_link*u_link.core_ev_timeout*/D}]
set_multicycle_path -setup 2 -from $slice_reset_stages -to $slice_gated_links
set_multicycle_path -hold  1 -from $slice_reset_stages -to $slice_gated_links

# ============================================================================
# Register crossing between hclk and clk
# ============================================================================

# Register requests and acknowledges cross through two-stage synchronizers,
# and the address, write data and read data they qualify stay stable until
# the synchronized handshake is seen. One core period bounds every path
# between the two clocks in both directions, and hold is not checked.
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]  $clk_period
set_max_delay -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks hclk] $clk_period
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks hclk]
