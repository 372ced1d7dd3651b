// Intersection tile: forwards the row's stream, tests its own two primitives and extends the hit chain.
module isect_tile
  import isect_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [TILE_SCAN_CHAINS-1:0] scan_in,
  output logic [TILE_SCAN_CHAINS-1:0] scan_out,

  input  logic                        stream_in_valid,
  input  logic                        stream_in_first,
  input  logic [BEAT_W-1:0]           stream_in_data,
  output logic                        stream_out_valid,
  output logic                        stream_out_first,
  output logic [BEAT_W-1:0]           stream_out_data,

  input  logic                        chain_in_valid,
  input  logic [CHAIN_W-1:0]          chain_in_data,
  output logic                        chain_out_valid,
  output logic [CHAIN_W-1:0]          chain_out_data
);

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  logic [BEAT_W-1:0] beat;
  logic ray_load;
  logic own_next;
  logic [1:0] own_kind;
  logic [2:0] own_index;
  logic own_valid;
  chain_t own;

  stream_fwd u_stream (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .stream_in_valid (stream_in_valid),
    .stream_in_first (stream_in_first),
    .stream_in_data  (stream_in_data),
    .stream_out_valid(stream_out_valid),
    .stream_out_first(stream_out_first),
    .stream_out_data (stream_out_data),
    .beat            (beat),
    .ray_load        (ray_load),
    .own_next        (own_next),
    .own_kind        (own_kind),
    .own_index       (own_index)
  );

  prim_engine u_engine (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .beat     (beat),
    .ray_load (ray_load),
    .own_next (own_next),
    .own_kind (own_kind),
    .own_index(own_index),
    .own_valid(own_valid),
    .own      (own)
  );

  hit_chain u_chain (
    .clk            (clk),
    .rst_n          (rst_n),
    .own_valid      (own_valid),
    .own            (own),
    .chain_in_valid (chain_in_valid),
    .chain_in_data  (chain_in_data),
    .chain_out_valid(chain_out_valid),
    .chain_out_data (chain_out_data)
  );

endmodule
