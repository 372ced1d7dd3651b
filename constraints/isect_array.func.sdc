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

# clk_axi is clk_core divided by two in clk_div, whose divider flop and test mux are the only cells on its path.
# It is declared on the mux output, a gate after the divider, so that its latency counts through both cells and the
# tree builder is not handed a clock on a flop's own output.
create_generated_clock -name clk_axi -source [get_ports clk] -divide_by 2 [get_pins u_clk_div.u_clock_mux.u_mux/Y]
set axi_period [expr {2 * $core_period}]

set_clock_uncertainty -setup 25 [get_clocks {clk_core clk_axi}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_axi}]

# The flow sources this file again once the clock tree is built, so the clocks are then propagated.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Function: the test mux passes the divided clock, and clk_core does not reach the AXI4-Lite registers through it.
set_case_analysis 0 [get_ports test_mode]
# Scan is off in function: every scan flop takes D and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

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
set core [at_mean_arrival clk_core]
set axi [at_mean_arrival clk_axi]

# Traversal request and hit return
set budget [expr {0.40 * $core_period}]
set inputs [get_ports {req_valid req_data hit_ready}]
set_input_delay {*}$core -max $budget $inputs
set_input_delay {*}$core -min 0 $inputs
set outputs [get_ports {req_ready hit_valid hit_data}]
set_output_delay {*}$core -max $budget $outputs
set_output_delay {*}$core -min 0 $outputs

# L1 read
set budget [expr {0.50 * $core_period}]
set inputs [get_ports {l1_req_ready l1_rsp_valid l1_rsp_data}]
set_input_delay {*}$core -max $budget $inputs
set_input_delay {*}$core -min 0 $inputs
set outputs [get_ports {l1_req_valid l1_req_leaf l1_rsp_ready}]
set_output_delay {*}$core -max $budget $outputs
set_output_delay {*}$core -min 0 $outputs

# Clock phase and core reset
set budget [expr {0.40 * $core_period}]
set inputs [get_ports {clk_div_phase rst_n}]
set_input_delay {*}$core -max $budget $inputs
set_input_delay {*}$core -min 0 $inputs

# AXI4-Lite configuration and its reset
set budget [expr {0.45 * $axi_period}]
set inputs [get_ports {aresetn axi_awvalid axi_awaddr axi_wvalid axi_wdata axi_wstrb axi_bready axi_arvalid axi_araddr \
  axi_rready}]
set_input_delay {*}$axi -max $budget $inputs
set_input_delay {*}$axi -min 0 $inputs
set outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp axi_arready axi_rvalid axi_rdata axi_rresp}]
set_output_delay {*}$axi -max $budget $outputs
set_output_delay {*}$axi -min 0 $outputs

# Scan chains
set budget [expr {0.40 * $core_period}]
set_input_delay {*}$core -max $budget [get_ports scan_in]
set_input_delay {*}$core -min 0 [get_ports scan_in]
set_output_delay {*}$core -max $budget [get_ports scan_out]
set_output_delay {*}$core -min 0 [get_ports scan_out]

# The scan ports carry data only in shift, at 10 ns in the shift mode. With scan_en at 0 no scan flop takes SI,
# which the equivalence check with scan_en held at 0 proves, so their setup paths are false in function. Hold
# stays timed, so that the layout repairs the ports' shift paths too.
set_false_path -setup -from [get_ports scan_in]
set_false_path -setup -to [get_ports scan_out]
