// Stream register of a tile: forwards every beat east and keeps the tile's own primitive beats.
module stream_fwd
  import isect_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              stream_in_valid,
  input  logic              stream_in_first,
  input  logic [BEAT_W-1:0] stream_in_data,
  output logic              stream_out_valid,
  output logic              stream_out_first,
  output logic [BEAT_W-1:0] stream_out_data,

  output logic [BEAT_W-1:0] beat,            // the registered beat, also the one forwarded
  output logic              ray_load,        // beat holds a ray beat
  output logic              own_next,        // stream_in holds one of the tile's own primitive beats
  output logic [1:0]        own_kind,
  output logic [2:0]        own_index
);

  // DECODE
  prim_beat_t in_prim;
  prim_beat_t forward_prim;
  logic [BEAT_W-1:0] forward_data;

  assign in_prim = prim_beat_t'(stream_in_data);
  assign own_next = stream_in_valid && !stream_in_first && in_prim.dest == 2'd0;
  assign own_kind = in_prim.prim.kind;
  assign own_index = in_prim.index;

  always_comb begin
    forward_prim = in_prim;
    forward_prim.dest = in_prim.dest - 2'd1;
  end

  assign forward_data = stream_in_first ? stream_in_data : BEAT_W'(forward_prim);

  // REGISTER
  logic valid_q;
  logic first_q;
  logic [BEAT_W-1:0] data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      first_q <= 1'b0;
    end else begin
      valid_q <= stream_in_valid && !own_next;
      first_q <= stream_in_valid && stream_in_first;
    end
  end

  // The data register loads valid beats only. Every reader samples it with a valid beat in it: the engine in the
  // ray and own cycles, and the east neighbor with stream_out_valid. The last column's output is not read.
  logic data_clock;

  clock_gate u_data_gate (
    .clk        (clk),
    .enable     (stream_in_valid),
    .test_enable(scan_en),
    .gclk       (data_clock)
  );

  always_ff @(posedge data_clock) begin
    data_q <= forward_data;
  end

  assign stream_out_valid = valid_q;
  assign stream_out_first = first_q;
  assign stream_out_data = data_q;
  assign beat = data_q;
  assign ray_load = first_q;

endmodule
