# ============================================================================
# spf_slice_func.sdc   Slice partition, functional mode
# ============================================================================

# ============================================================================
# Clock
# ============================================================================

set clk_period  851
set half_period [expr {$clk_period / 2.0}]

create_clock -name clk -period $clk_period [get_ports clk]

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

# The SRAM has a typical view alone, so it gets 10%.
set sram [get_lib_cells -quiet */fakeram_256x128]
if {[llength $sram]} {
    set_timing_derate -early -cell_delay 0.90 $sram
    set_timing_derate -late  -cell_delay 1.10 $sram
}

# ============================================================================
# Port budgets, from the mean clock arrival at the port registers
# ============================================================================

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Lookup, result, data and event links to the top
# Every link stage at the top sits beside the slice, so each side gets half
# a period in both directions.
set link_in  [get_ports -filter "direction == input"  {lk_* rs_* dt_* ev_*}]
set link_out [get_ports -filter "direction == output" {lk_* rs_* dt_* ev_*}]
set_input_delay  {*}$core -max $half_period $link_in
set_input_delay  {*}$core -min 0            $link_in
set_output_delay {*}$core -max $half_period $link_out
set_output_delay {*}$core -min 0            $link_out

# Back end
# The top's 425 ps plus 100 ps for the route from the top pin to the slice
# pin, which covers be7 crossing u_slice6 on M7 without a repeater.
set backend_budget 525
set backend_in  [get_ports -filter "direction == input"  {ra_* fl_* link_up}]
set backend_out [get_ports -filter "direction == output" {ra_* fl_* link_up}]
set_input_delay  {*}$core -max $backend_budget $backend_in
set_input_delay  {*}$core -min 0               $backend_in
set_output_delay {*}$core -max $backend_budget $backend_out
set_output_delay {*}$core -min 0               $backend_out

# Scan chains
# Scan ports carry no functional data, but they stay timed at half a period.
set scan_in  [get_ports {scan_in[*]}]
set scan_out [get_ports {scan_out[*]}]
set_input_delay  {*}$core -max $half_period $scan_in
set_input_delay  {*}$core -min 0            $scan_in
set_output_delay {*}$core -max $half_period $scan_out
set_output_delay {*}$core -min 0            $scan_out

# ============================================================================
# Reset
# ============================================================================

# rst_n comes from the top's synchronizer. It asserts asynchronously, gates
# the ready, valid and credit outputs and is released on a clock edge, so it
# carries no input delay. One core period bounds every path from it, output
# budgets included, and the top keeps half a period to reach the pin. The
# release then reaches every register of the slice in the synchronizer's
# cycle or the next, before the top sends its first operation. Hold is not
# checked on it.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period
set_false_path -hold -from [get_ports rst_n]
