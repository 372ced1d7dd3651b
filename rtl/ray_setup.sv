// Ray setup: a = (dx·dx + dy·dy) + dz·dz, one ray a cycle, SETUP_LATENCY cycles.
module ray_setup
  import isect_pkg::*;
(
  input  logic        clk,
  input  logic [31:0] dir_x,
  input  logic [31:0] dir_y,
  input  logic [31:0] dir_z,
  output logic [31:0] a
);

  logic [31:0] square_x;
  logic [31:0] square_y;
  logic [31:0] square_z;
  logic [31:0] sum_xy;
  logic [31:0] square_z_delayed [ADD_LATENCY];

  // SQUARES
  fp_mul u_square_x (
    .clk(clk),
    .a  (dir_x),
    .b  (dir_x),
    .y  (square_x)
  );

  fp_mul u_square_y (
    .clk(clk),
    .a  (dir_y),
    .b  (dir_y),
    .y  (square_y)
  );

  fp_mul u_square_z (
    .clk(clk),
    .a  (dir_z),
    .b  (dir_z),
    .y  (square_z)
  );

  // SUMS
  fp_add u_sum_xy (
    .clk(clk),
    .a  (square_x),
    .b  (square_y),
    .sub(1'b0),
    .y  (sum_xy)
  );

  always_ff @(posedge clk) begin
    square_z_delayed[0] <= square_z;
    for (int i = 1; i < ADD_LATENCY; i++)
      square_z_delayed[i] <= square_z_delayed[i - 1];
  end

  fp_add u_sum_xyz (
    .clk(clk),
    .a  (sum_xy),
    .b  (square_z_delayed[ADD_LATENCY - 1]),
    .sub(1'b0),
    .y  (a)
  );

endmodule
