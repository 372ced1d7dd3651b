// Binary32 ordered comparison, combinational.
module fp_cmp (
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic        lt,
  output logic        le,
  output logic        unordered
);

  // OPERANDS
  // Subnormals read as zeros, and both zeros compare equal.
  logic a_nan;
  logic b_nan;
  logic [30:0] a_magnitude;
  logic [30:0] b_magnitude;
  logic both_zero;
  logic magnitude_lt;
  logic magnitude_eq;
  logic less;
  logic equal;

  assign a_nan = a[30:23] == 8'hff && a[22:0] != 23'd0;
  assign b_nan = b[30:23] == 8'hff && b[22:0] != 23'd0;
  assign a_magnitude = (a[30:23] == 8'd0) ? 31'd0 : a[30:0];
  assign b_magnitude = (b[30:23] == 8'd0) ? 31'd0 : b[30:0];
  assign both_zero = a_magnitude == 31'd0 && b_magnitude == 31'd0;
  assign magnitude_lt = a_magnitude < b_magnitude;
  assign magnitude_eq = a_magnitude == b_magnitude;

  // ORDER
  always_comb begin
    case ({a[31], b[31]})
      2'b00: less = magnitude_lt;
      2'b11: less = !magnitude_lt && !magnitude_eq;
      2'b10: less = !both_zero;
      default: less = 1'b0;
    endcase
  end

  assign equal = both_zero || (a[31] == b[31] && magnitude_eq);
  assign unordered = a_nan || b_nan;
  assign lt = !unordered && less;
  assign le = !unordered && (less || equal);

endmodule
