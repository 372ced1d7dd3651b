// Divide-by-two AXI4-Lite clock, phased by the cluster's 600 MHz clock.
module clk_div (
  input  logic clk,
  input  logic clk_div_phase,
  input  logic test_mode,
  output logic clk_axi
);

  logic divided;

  // The divider register is a kit cell, so that the clock path is exactly this flop and the mux. Its output is the
  // complement of D, so D takes the inverted phase. It must stay out of the scan chains.
  DFFHQNx1_ASAP7_75t_L u_divider (
    .CLK(clk),
    .D  (~clk_div_phase),
    .QN (divided)
  );

  clock_mux u_clock_mux (
    .clk0   (divided),
    .clk1   (clk),
    .select (test_mode),
    .clk_out(clk_axi)
  );

endmodule
