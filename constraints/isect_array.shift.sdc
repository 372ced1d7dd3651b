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
# Scan shift clocks the AXI4-Lite registers from clk through the test mux, and the divider drives nothing.
set_case_analysis 1 [get_ports test_mode]
# Every scan flop takes SI and the clock gates pass every edge.
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The SRAMs have a typical view only, so their own delays carry twice the derate.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# LOADS AND DRIVERS
set_load 4 [all_outputs]

# Timing views are written with timing_view set, since a view would count the clock port's driver into every arc.
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set shift [at_mean_arrival clk_shift]
set budget [expr {0.40 * $shift_period}]

# Scan chains
set_input_delay {*}$shift -max $budget [get_ports scan_in]
set_input_delay {*}$shift -min 0 [get_ports scan_in]
set_output_delay {*}$shift -max $budget [get_ports scan_out]
set_output_delay {*}$shift -min 0 [get_ports scan_out]

# Every other port, AXI4-Lite included
set inputs [get_ports {req_valid req_data hit_ready l1_req_ready l1_rsp_valid l1_rsp_data clk_div_phase rst_n aresetn
  axi_awvalid axi_awaddr axi_wvalid axi_wdata axi_wstrb axi_bready axi_arvalid axi_araddr axi_rready}]
set_input_delay {*}$shift -max $budget $inputs
set_input_delay {*}$shift -min 0 $inputs

set outputs [get_ports {req_ready hit_valid hit_data l1_req_valid l1_req_leaf l1_rsp_ready
  axi_awready axi_wready axi_bvalid axi_bresp axi_arready axi_rvalid axi_rdata axi_rresp}]
set_output_delay {*}$shift -max $budget $outputs
set_output_delay {*}$shift -min 0 $outputs
