# ============================================================================
# bobolink_spf_shift.sdc   Top level, scan shift mode
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================

set shift_period 10000

create_clock -name clk  -period $shift_period [get_ports clk]
create_clock -name hclk -period $shift_period [get_ports hclk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# Scan enable is held high by the tester for the whole shift.
set_case_analysis 1 [get_ports scan_en]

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

set port_delay 3000

# Core ports
set core_in  [get_ports -filter "direction == input"  {hc_* hd_* be* mf_*}]
set core_out [get_ports -filter "direction == output" {hc_* hd_* be* mf_*}]
set_input_delay  {*}$core -max $port_delay $core_in
set_input_delay  {*}$core -min 0           $core_in
set_output_delay {*}$core -max $port_delay $core_out
set_output_delay {*}$core -min 0           $core_out

# AHB-Lite
set ahb_in  [get_ports -filter "direction == input"  ahb_*]
set ahb_out [get_ports -filter "direction == output" ahb_*]
set_input_delay  {*}$fabric -max $port_delay $ahb_in
set_input_delay  {*}$fabric -min 0           $ahb_in
set_output_delay {*}$fabric -max $port_delay $ahb_out
set_output_delay {*}$fabric -min 0           $ahb_out

# Scan chains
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
set_input_delay  {*}$core   -max $port_delay $core_scan_in
set_input_delay  {*}$core   -min 0           $core_scan_in
set_output_delay {*}$core   -max $port_delay $core_scan_out
set_output_delay {*}$core   -min 0           $core_scan_out
set_input_delay  {*}$fabric -max $port_delay $fabric_scan_in
set_input_delay  {*}$fabric -min 0           $fabric_scan_in
set_output_delay {*}$fabric -max $port_delay $fabric_scan_out
set_output_delay {*}$fabric -min 0           $fabric_scan_out

# ============================================================================
# Resets
# ============================================================================

# Both resets assert asynchronously and are released through two-stage
# synchronizers, so they carry no input delay. Each keeps its functional
# bound of one period of its own clock, and hold is not checked because the
# synchronizers resolve the release.
set_max_delay -ignore_clock_latency -from [get_ports rst_n]   851
set_max_delay -ignore_clock_latency -from [get_ports hresetn] 2000
set_false_path -hold -from [get_ports {rst_n hresetn}]

# The outputs that the resets gate take the shift budget of 3 ns, which the
# functional bound would leave negative, so their paths get the shift
# period less that budget.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n hresetn}] -to [all_outputs] \
    [expr {$shift_period - $port_delay}]

# Each slice takes the synchronized core reset as an asynchronous input. The
# functional bound of half a core period to the slice pins is kept.
set_max_delay -ignore_clock_latency -to [get_pins u_slice*/rst_n] 425.5

# ============================================================================
# Register crossing between hclk and clk
# ============================================================================

# The clocks stay asynchronous while shifting, because no chain mixes them.
# The functional bound of one core period is kept on every path between
# them in both directions, and hold is not checked.
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]  851
set_max_delay -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks hclk] 851
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks hclk]
