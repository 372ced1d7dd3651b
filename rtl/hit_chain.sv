// Closest-hit chain stage: the tile's own result against the east neighbor's, registered westward.
module hit_chain
  import isect_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic               own_valid,
  input  chain_t             own,

  input  logic               chain_in_valid,
  input  logic [CHAIN_W-1:0] chain_in_data,
  output logic               chain_out_valid,
  output logic [CHAIN_W-1:0] chain_out_data
);

  chain_t east;
  chain_t nearer;

  assign east = chain_in_valid ? chain_t'(chain_in_data) : CHAIN_MISS;

  hit_select u_select (
    .first (own),
    .second(east),
    .nearer(nearer)
  );

  // CHAIN REGISTER
  logic valid_q;
  chain_t data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= own_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (own_valid) begin
      data_q <= nearer;
    end
  end

  assign chain_out_valid = valid_q;
  assign chain_out_data = data_q;

endmodule
