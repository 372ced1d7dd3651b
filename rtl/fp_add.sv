// Binary32 adder and subtractor in three stages: align, add, normalize and round.
module fp_add (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic        sub,
  output logic [31:0] y
);

  localparam logic [1:0] KIND_NORMAL = 2'd0;
  localparam logic [1:0] KIND_ZERO = 2'd1;
  localparam logic [1:0] KIND_INF = 2'd2;
  localparam logic [1:0] KIND_NAN = 2'd3;

  // OPERAND CLASSES
  logic b_sign;
  logic a_zero;
  logic b_zero;
  logic a_inf;
  logic b_inf;
  logic a_nan;
  logic b_nan;
  logic [1:0] kind;
  logic special_sign;

  assign b_sign = b[31] ^ sub;
  assign a_zero = a[30:23] == 8'd0;
  assign b_zero = b[30:23] == 8'd0;
  assign a_inf = a[30:23] == 8'hff && a[22:0] == 23'd0;
  assign b_inf = b[30:23] == 8'hff && b[22:0] == 23'd0;
  assign a_nan = a[30:23] == 8'hff && a[22:0] != 23'd0;
  assign b_nan = b[30:23] == 8'hff && b[22:0] != 23'd0;

  // Two zeros give -0 only when both are negative. An infinity keeps its own sign.
  always_comb begin
    special_sign = a_inf ? a[31] : b_sign;
    if (a_nan || b_nan || (a_inf && b_inf && a[31] != b_sign)) begin
      kind = KIND_NAN;
    end else if (a_inf || b_inf) begin
      kind = KIND_INF;
    end else if (a_zero && b_zero) begin
      kind = KIND_ZERO;
      special_sign = a[31] & b_sign;
    end else begin
      kind = KIND_NORMAL;
    end
  end

  // SWAP
  // The larger magnitude goes first, so the difference of significands is never negative. Subnormals count as
  // zero magnitude.
  logic [30:0] a_magnitude;
  logic [30:0] b_magnitude;
  logic [23:0] a_significand;
  logic [23:0] b_significand;
  logic swap;
  logic [7:0] a_minus_b;
  logic [7:0] b_minus_a;
  logic [7:0] distance;
  logic [7:0] large_exponent;
  logic large_sign;
  logic [23:0] large_significand;
  logic [23:0] small_significand;

  assign a_magnitude = a_zero ? 31'd0 : a[30:0];
  assign b_magnitude = b_zero ? 31'd0 : b[30:0];
  assign a_significand = a_zero ? 24'd0 : {1'b1, a[22:0]};
  assign b_significand = b_zero ? 24'd0 : {1'b1, b[22:0]};
  assign swap = b_magnitude > a_magnitude;
  assign a_minus_b = a[30:23] - b[30:23];
  assign b_minus_a = b[30:23] - a[30:23];

  assign distance = swap ? b_minus_a : a_minus_b;
  assign large_exponent = swap ? b[30:23] : a[30:23];
  assign large_sign = swap ? b_sign : a[31];
  assign large_significand = swap ? b_significand : a_significand;
  assign small_significand = swap ? a_significand : b_significand;

  // ALIGN
  // Three extra places keep guard, round and sticky. A distance beyond 27 shifts everything into the sticky bit.
  logic [4:0] shift;
  logic [53:0] shifted;
  logic [26:0] aligned;

  assign shift = (distance > 8'd27) ? 5'd27 : distance[4:0];
  assign shifted = {small_significand, 30'd0} >> shift;
  assign aligned = {shifted[53:28], shifted[27:0] != 28'd0};

  // STAGE 1 REGISTERS
  logic [23:0] large_q;
  logic [26:0] aligned_q;
  logic subtract_q;
  logic [7:0] exponent_q;
  logic sign_q;
  logic [1:0] kind_q;
  logic special_sign_q;

  always_ff @(posedge clk) begin
    large_q <= large_significand;
    aligned_q <= aligned;
    subtract_q <= a[31] ^ b_sign;
    exponent_q <= large_exponent;
    sign_q <= large_sign;
    kind_q <= kind;
    special_sign_q <= special_sign;
  end

  // ADD
  logic [27:0] total;
  logic [4:0] leading_zeros;

  always_comb begin
    if (subtract_q) begin
      total = {1'b0, large_q, 3'd0} - {1'b0, aligned_q};
    end else begin
      total = {1'b0, large_q, 3'd0} + {1'b0, aligned_q};
    end
  end

  always_comb begin
    leading_zeros = 5'd28;
    for (int i = 0; i < 28; i++) begin
      if (total[i]) begin
        leading_zeros = 5'(27 - i);
      end
    end
  end

  // STAGE 2 REGISTERS
  logic [27:0] total_q;
  logic [4:0] leading_zeros_q;
  logic [7:0] exponent_q2;
  logic sign_q2;
  logic [1:0] kind_q2;
  logic special_sign_q2;

  always_ff @(posedge clk) begin
    total_q <= total;
    leading_zeros_q <= leading_zeros;
    exponent_q2 <= exponent_q;
    sign_q2 <= sign_q;
    kind_q2 <= kind_q;
    special_sign_q2 <= special_sign_q;
  end

  // NORMALIZE AND ROUND
  // The sum's top bit is the carry out, so the exponent is the larger one plus one less the leading zeros.
  logic [27:0] normalized;
  logic [23:0] kept;
  logic guard;
  logic sticky;
  logic round_up;
  logic [24:0] rounded;
  logic signed [9:0] exponent_final;
  logic cancelled;

  assign normalized = total_q << leading_zeros_q;
  assign kept = normalized[27:4];
  assign guard = normalized[3];
  assign sticky = normalized[2:0] != 3'd0;
  assign round_up = guard & (sticky | kept[0]);
  assign rounded = {1'b0, kept} + {24'd0, round_up};
  assign exponent_final = signed'({2'b00, exponent_q2}) + 10'sd1 - signed'({5'd0, leading_zeros_q})
                        + signed'({9'd0, rounded[24]});
  assign cancelled = leading_zeros_q == 5'd28;

  // RESULT
  logic [31:0] result;

  always_comb begin
    case (kind_q2)
      KIND_NAN: result = 32'h7fc0_0000;
      KIND_INF: result = {special_sign_q2, 8'hff, 23'd0};
      KIND_ZERO: result = {special_sign_q2, 31'd0};
      default: begin
        if (cancelled) begin
          result = 32'd0;
        end else if (exponent_final >= 10'sd255) begin
          result = {sign_q2, 8'hff, 23'd0};
        end else if (exponent_final <= 10'sd0) begin
          result = {sign_q2, 31'd0};
        end else begin
          result = {sign_q2, exponent_final[7:0], rounded[22:0]};
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    y <= result;
  end

endmodule
