# CLOCKS
set shift_period 10000
create_clock -name clk_shift -period $shift_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk_shift]
set_clock_uncertainty -hold 8 [get_clocks clk_shift]

# The flow sources this file again once the clock tree is built, so the clock is then propagated.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Scan shift: every scan flop takes SI and the clock gates pass every edge.
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# LOADS AND DRIVERS
set_load 4 [all_outputs]

# Timing views are written with timing_view set, since a view would count the clock port's driver into every arc.
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set shift [at_mean_arrival clk_shift]
set port_budget [expr {0.40 * $shift_period}]
# A neighbor's data may change this much before the tile's mean arrival: the skew between tiles' clock pins and the
# derates on the array's tree where two neighbors' branches part (plan, "Clock tree").
set hold_budget 10

# Scan chains
set_input_delay {*}$shift -max $port_budget [get_ports scan_in]
set_input_delay {*}$shift -min -$hold_budget [get_ports scan_in]
set_output_delay {*}$shift -max $port_budget [get_ports scan_out]
set_output_delay {*}$shift -min 0 [get_ports scan_out]

# Stream, hit chain and reset
set inputs [get_ports {stream_in_valid stream_in_first stream_in_data chain_in_valid chain_in_data rst_n}]
set_input_delay {*}$shift -max $port_budget $inputs
set_input_delay {*}$shift -min -$hold_budget $inputs

set outputs [get_ports {stream_out_valid stream_out_first stream_out_data chain_out_valid chain_out_data}]
set_output_delay {*}$shift -max $port_budget $outputs
set_output_delay {*}$shift -min 0 $outputs
