# ============================================================================
# spf_slice_shift.sdc   Slice partition, scan shift mode
# ============================================================================

# ============================================================================
# Clock
# ============================================================================

set shift_period 10000

create_clock -name clk -period $shift_period [get_ports clk]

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

set port_delay 3000

# Links, back end and scan chains
set timed_in  [get_ports -filter "direction == input"  {lk_* rs_* dt_* ev_* ra_* fl_* link_up scan_in*}]
set timed_out [get_ports -filter "direction == output" {lk_* rs_* dt_* ev_* ra_* fl_* link_up scan_out*}]
set_input_delay  {*}$core -max $port_delay $timed_in
set_input_delay  {*}$core -min 0           $timed_in
set_output_delay {*}$core -max $port_delay $timed_out
set_output_delay {*}$core -min 0           $timed_out

# ============================================================================
# Reset
# ============================================================================

# rst_n comes from the top's synchronizer. It asserts asynchronously, gates
# the ready, valid and credit outputs and is released on a clock edge, so it
# carries no input delay. It keeps its functional bound of one core period,
# and hold is not checked on it.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 851
set_false_path -hold -from [get_ports rst_n]

# The outputs that rst_n gates take the shift budget of 3 ns, which the
# functional bound would leave negative, so their paths get the shift
# period less that budget.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] -to [all_outputs] \
    [expr {$shift_period - $port_delay}]
