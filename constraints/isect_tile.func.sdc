# CLOCKS
# The part runs at 1.2 GHz. A speed grade's constraints set grade_core_period and then read this file, so that
# every budget below follows the grade's period (plan, "Speed grades").
if {[info exists grade_core_period]} {
  set core_period $grade_core_period
  unset grade_core_period
} else {
  set core_period 833
}
create_clock -name clk_core -period $core_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# The flow sources this file again once the clock tree is built, so the clock is then propagated.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Scan is off in function: every scan flop takes D and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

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
# Each hop between neighbors is one register to register path that a tile's output and the next tile's input
# share. The two budgets of a hop add up to one period, so the tiles' own constraints leave the hop one
# uncertainty for the channel's wire and the skew between neighbors (plan, "Hop budgets"). An output leaves its
# register through a port buffer, and an input meets the logic in front of its register.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set chain_in_budget [expr {0.30 * $core_period}]
set chain_out_budget [expr {0.70 * $core_period}]
set stream_in_budget [expr {0.35 * $core_period}]
set stream_out_budget [expr {0.65 * $core_period}]
set port_budget [expr {0.40 * $core_period}]
# A neighbor's data may change this much before the tile's mean arrival: the skew between tiles' clock pins and the
# derates on the array's tree where two neighbors' branches part (plan, "Clock tree").
set hold_budget 10

# Hit chain from the east, stream from the west, reset
set_input_delay {*}$core -max $chain_in_budget [get_ports {chain_in_valid chain_in_data}]
set_input_delay {*}$core -max $stream_in_budget [get_ports {stream_in_valid stream_in_first stream_in_data}]
set_input_delay {*}$core -max $port_budget [get_ports rst_n]
set inputs [get_ports {stream_in_valid stream_in_first stream_in_data chain_in_valid chain_in_data rst_n}]
set_input_delay {*}$core -min -$hold_budget $inputs

# Hit chain to the west, stream to the east
set_output_delay {*}$core -max $chain_out_budget [get_ports {chain_out_valid chain_out_data}]
set_output_delay {*}$core -max $stream_out_budget [get_ports {stream_out_valid stream_out_first stream_out_data}]
set outputs [get_ports {stream_out_valid stream_out_first stream_out_data chain_out_valid chain_out_data}]
set_output_delay {*}$core -min 0 $outputs

# Scan chains
set_input_delay {*}$core -max $port_budget [get_ports scan_in]
set_input_delay {*}$core -min -$hold_budget [get_ports scan_in]
set_output_delay {*}$core -max $port_budget [get_ports scan_out]
set_output_delay {*}$core -min 0 [get_ports scan_out]
