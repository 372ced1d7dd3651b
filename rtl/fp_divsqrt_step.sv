// One radix-4 digit of the shared divide and square-root recurrence, with a carry-save remainder.
module fp_divsqrt_step #(
  parameter int STEP = 1                  // digit index, 1 to 13
) (
  input  logic        op_sqrt,
  input  logic [28:0] sum_in,             // remainder, 26 fraction bits
  input  logic [28:0] carry_in,
  input  logic [27:1] root_in,            // divisor, or twice the partial root
  input  logic [26:0] root_minus_in,      // twice the partial root less one unit, or a quotient's positive digits
  input  logic [2:0]  interval_in,        // eighth of [1, 2] that holds root_in
  output logic [28:0] sum_out,
  output logic [28:0] carry_out,
  output logic [27:1] root_out,
  output logic [26:0] root_minus_out,
  output logic [2:0]  interval_out,
  output logic [1:0]  digit_neg           // digit -1 or -2
);

  // Bit positions: the new digit of twice the root lands on DIGIT_BIT and the bit above, and 4^-STEP sits on
  // UNIT_BIT. Older root digits lie above DIGIT_BIT + 1.
  localparam int DIGIT_BIT = 27 - 2 * STEP;
  localparam int UNIT_BIT = 26 - 2 * STEP;

  // THRESHOLDS
  // Comparison constants for the estimate of four times the remainder, in sixteenths, for eight intervals of
  // the divisor or of twice the partial root in [1, 2]. Each lies inside the overlap of its two digits' ranges for
  // a divide and for a square root from the third digit on. A square root's second digit sees a larger last term
  // and needs its own -1 threshold when the root is one.
  logic signed [8:0] limit_plus2;
  logic signed [8:0] limit_plus1;
  logic signed [8:0] limit_zero;
  logic signed [8:0] limit_minus1;

  always_comb begin
    case (interval_in)
      3'd0: limit_plus2 = 9'sd25;
      3'd1: limit_plus2 = 9'sd28;
      3'd2: limit_plus2 = 9'sd32;
      3'd3: limit_plus2 = 9'sd34;
      3'd4: limit_plus2 = 9'sd36;
      3'd5: limit_plus2 = 9'sd40;
      3'd6: limit_plus2 = 9'sd44;
      default: limit_plus2 = 9'sd48;
    endcase
    limit_plus1 = (interval_in < 3'd3) ? 9'sd8 : 9'sd12;
    limit_zero = (interval_in < 3'd2) ? -9'sd8 : -9'sd12;
    limit_minus1 = -limit_plus2;
    if (STEP == 2 && op_sqrt && interval_in == 3'd0) begin
      limit_minus1 = -9'sd22;
    end
  end

  // DIGIT SELECTION
  // Each comparison takes the sign of sum + carry - limit over the top nine bits. The remainder keeps one integer
  // bit more than its range needs, so that this sign never wraps.
  logic [8:0] above_plus2;
  logic [8:0] above_plus1;
  logic [8:0] above_zero;
  logic [8:0] above_minus1;
  logic at_least_plus2;
  logic at_least_plus1;
  logic at_least_zero;
  logic at_least_minus1;
  logic plus2;
  logic plus1;
  logic zero;
  logic minus1;
  logic minus2;

  assign above_plus2 = sum_in[28:20] + carry_in[28:20] - limit_plus2;
  assign above_plus1 = sum_in[28:20] + carry_in[28:20] - limit_plus1;
  assign above_zero = sum_in[28:20] + carry_in[28:20] - limit_zero;
  assign above_minus1 = sum_in[28:20] + carry_in[28:20] - limit_minus1;
  assign at_least_plus2 = ~above_plus2[8];
  assign at_least_plus1 = ~above_plus1[8];
  assign at_least_zero = ~above_zero[8];
  assign at_least_minus1 = ~above_minus1[8];

  // A square root's first digit comes from the radicand alone: -2 below 3/8, -1 below 3/4, else 0.
  always_comb begin
    plus2 = at_least_plus2;
    plus1 = at_least_plus1 & ~at_least_plus2;
    zero = at_least_zero & ~at_least_plus1;
    minus1 = at_least_minus1 & ~at_least_zero;
    minus2 = ~at_least_minus1;
    if (STEP == 1 && op_sqrt) begin
      plus2 = 1'b0;
      plus1 = 1'b0;
      minus2 = ~sum_in[25] & ~sum_in[23];
      zero = sum_in[25] & sum_in[24];
      minus1 = ~minus2 & ~zero;
    end
  end

  assign digit_neg = {minus2, minus1};

  // SUBTRAHEND
  // A divide subtracts the digit times the divisor. A square root subtracts s·T + s·s·4^-STEP, with T twice the
  // partial root, built from T or from T less one unit with constant ones at and above UNIT_BIT. Below the old
  // digits the root register holds zeros in square-root mode, so those bits need no mode term.
  logic [28:0] root_wide;
  logic [28:0] minus_wide;
  logic [28:0] times1;
  logic [28:0] times2;
  logic [28:0] less1;
  logic [28:0] less2;
  logic [28:0] subtrahend;

  assign root_wide = {1'b0, root_in, 1'b0};
  assign minus_wide = {2'b00, root_minus_in};

  always_comb begin
    times1 = root_wide;
    times2 = {root_wide[27:0], 1'b0};
    less1 = root_wide;
    less2 = {root_wide[27:0], 1'b0};
    for (int i = DIGIT_BIT + 2; i <= 28; i++) begin
      less1[i] = op_sqrt ? minus_wide[i] : root_wide[i];
      less2[i] = op_sqrt ? minus_wide[i-1] : root_wide[i-1];
    end
    times1[UNIT_BIT] = root_wide[UNIT_BIT] | op_sqrt;
    times2[UNIT_BIT+2] = root_wide[UNIT_BIT+1] | op_sqrt;
    less1[UNIT_BIT+2] = root_wide[UNIT_BIT+2] | op_sqrt;
    less1[UNIT_BIT+1] = root_wide[UNIT_BIT+1] | op_sqrt;
    less1[UNIT_BIT] = root_wide[UNIT_BIT] | op_sqrt;
    less2[UNIT_BIT+3] = root_wide[UNIT_BIT+2] | op_sqrt;
    less2[UNIT_BIT+2] = root_wide[UNIT_BIT+1] | op_sqrt;
    subtrahend = ({29{plus1}} & ~times1) | ({29{plus2}} & ~times2)
               | ({29{minus1}} & less1) | ({29{minus2}} & less2);
  end

  // REMAINDER UPDATE
  // The +1 that completes the two's complement of a positive multiple enters in the carry word's free low bit.
  fp_csa #(.WIDTH(29)) u_csa (
    .x    ({sum_in[26:0], 2'b00}),
    .y    ({carry_in[26:0], 1'b0, plus1 | plus2}),
    .z    (subtrahend),
    .sum  (sum_out),
    .carry(carry_out)
  );

  // ON-THE-FLY ROOT
  // Only a square root changes the root register. A divide keeps its divisor there and collects its positive
  // digits in the other register.
  always_comb begin
    root_out = root_in;
    root_minus_out = '0;
    for (int i = DIGIT_BIT + 2; i <= 26; i++) begin
      root_minus_out[i] = (op_sqrt & (plus1 | plus2)) ? root_in[i] : root_minus_in[i];
    end
    for (int i = DIGIT_BIT + 2; i <= 27; i++) begin
      root_out[i] = (op_sqrt & (minus1 | minus2)) ? minus_wide[i] : root_in[i];
    end
    if (op_sqrt) begin
      root_out[DIGIT_BIT+1] = plus2 | minus1 | minus2;
      root_out[DIGIT_BIT] = plus1 | minus1;
      root_minus_out[DIGIT_BIT+1] = zero | minus1;
      root_minus_out[DIGIT_BIT] = plus2 | zero | minus2;
    end else begin
      root_minus_out[DIGIT_BIT+1] = plus2;
      root_minus_out[DIGIT_BIT] = plus1;
    end
  end

  // NEXT INTERVAL
  // From the third digit on, the new digit lies below the interval bits, so the next interval is that of the
  // root or of the root less one unit, looked up before the digit is known. The latter is at least one whenever
  // a negative digit picks it.
  if (STEP >= 3) begin : g_early_interval
    assign interval_out = (op_sqrt & (minus1 | minus2)) ? root_minus_in[25:23] : interval_in;
  end else begin : g_late_interval
    assign interval_out = root_out[27] ? 3'd7 : root_out[25:23];
  end

endmodule
