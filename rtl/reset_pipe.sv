// Core reset pipeline: sampled rst_n, the column's reset, the tile resets and the port release.
module reset_pipe
  import isect_pkg::*;
#(
  parameter int COPIES = 1
) (
  input  logic                   clk,
  input  logic                   rst_n,
  output logic [COPIES-1:0]      core_reset,       // active high, one copy per unit of the column
  output logic [ROWS*COLS-1:0]   tile_rst_n,       // one copy per tile
  output logic                   ports_opening     // the core ports are open in the next cycle
);

  logic sampled;

  // Every stage is a plain flop with no reset of its own, so two edges of rst_n low reach the last one. The copies
  // share out the fanout of several thousand flops, and each tile has its own copy because a row's tiles span over
  // 300 um. Each port's ready or valid flop takes the release with rst_n itself, so the ports close right after the
  // first edge that samples it low, and open one edge after the column leaves reset.
  assign ports_opening = rst_n & sampled & ~core_reset[0];

  always_ff @(posedge clk) begin
    sampled <= rst_n;
    core_reset <= {COPIES{~sampled}};
    tile_rst_n <= {(ROWS * COLS){sampled}};
  end

endmodule
