// Binary32 multiplier in three stages, radix-4 Booth with a carry-save tree.
module fp_mul (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] y
);

  localparam logic [1:0] KIND_NORMAL = 2'd0;
  localparam logic [1:0] KIND_ZERO = 2'd1;
  localparam logic [1:0] KIND_INF = 2'd2;
  localparam logic [1:0] KIND_NAN = 2'd3;

  // OPERAND CLASSES
  logic a_zero;
  logic b_zero;
  logic a_inf;
  logic b_inf;
  logic a_nan;
  logic b_nan;
  logic [1:0] kind;

  assign a_zero = a[30:23] == 8'd0;
  assign b_zero = b[30:23] == 8'd0;
  assign a_inf = a[30:23] == 8'hff && a[22:0] == 23'd0;
  assign b_inf = b[30:23] == 8'hff && b[22:0] == 23'd0;
  assign a_nan = a[30:23] == 8'hff && a[22:0] != 23'd0;
  assign b_nan = b[30:23] == 8'hff && b[22:0] != 23'd0;

  always_comb begin
    if (a_nan || b_nan || (a_inf && b_zero) || (a_zero && b_inf)) begin
      kind = KIND_NAN;
    end else if (a_inf || b_inf) begin
      kind = KIND_INF;
    end else if (a_zero || b_zero) begin
      kind = KIND_ZERO;
    end else begin
      kind = KIND_NORMAL;
    end
  end

  // EXPONENT
  // Biased exponent of the product before normalization, from -125 to 381.
  logic signed [9:0] exponent;

  assign exponent = signed'({2'b00, a[30:23]}) + signed'({2'b00, b[30:23]}) - 10'sd127;

  // BOOTH PARTIAL PRODUCTS
  // The hidden bits are taken as one, since zeros and specials leave by the kind. The multiplier's top bit is
  // then always set, so digit 12 is +1 and rows 0 to 11 carry the signs.
  logic [23:0] a_significand;
  logic [26:0] booth_bits;
  logic [12:0] digit_neg;
  logic [12:0] digit_one;
  logic [12:0] digit_two;
  logic [24:0] field [0:12];
  logic [47:0] row [0:12];

  assign a_significand = {1'b1, a[22:0]};
  assign booth_bits = {3'b001, b[22:0], 1'b0};

  always_comb begin
    for (int i = 0; i < 13; i++) begin
      digit_neg[i] = booth_bits[2*i+2];
      digit_one[i] = booth_bits[2*i+1] ^ booth_bits[2*i];
      digit_two[i] = (booth_bits[2*i+2] & ~booth_bits[2*i+1] & ~booth_bits[2*i])
                   | (~booth_bits[2*i+2] & booth_bits[2*i+1] & booth_bits[2*i]);
      field[i] = ({25{digit_one[i]}} & {1'b0, a_significand}) | ({25{digit_two[i]}} & {a_significand, 1'b0});
      field[i] = field[i] ^ {25{digit_neg[i]}};
    end
  end

  // Sign extension is folded into constant ones, and each row's negation carry sits in the next row's low bits.
  always_comb begin
    row[0] = {20'd0, ~digit_neg[0], digit_neg[0], digit_neg[0], field[0]};
    for (int i = 1; i < 12; i++) begin
      row[i] = ({21'd0, 1'b1, ~digit_neg[i], field[i]} << (2 * i)) | ({47'd0, digit_neg[i-1]} << (2 * i - 2));
    end
    row[12] = {a_significand, 1'b0, digit_neg[11], 22'd0};
  end

  // CARRY-SAVE TREE
  logic [47:0] level1 [0:7];
  logic [47:0] level2 [0:5];
  logic [47:0] level3 [0:3];
  logic [47:0] level4 [0:2];
  logic [47:0] tree_sum;
  logic [47:0] tree_carry;

  for (genvar i = 0; i < 4; i++) begin : g_level1
    fp_csa #(.WIDTH(48)) u_csa (
      .x    (row[3*i]),
      .y    (row[3*i+1]),
      .z    (row[3*i+2]),
      .sum  (level1[2*i]),
      .carry(level1[2*i+1])
    );
  end

  fp_csa #(.WIDTH(48)) u_level2_0 (
    .x    (level1[0]),
    .y    (level1[1]),
    .z    (level1[2]),
    .sum  (level2[0]),
    .carry(level2[1])
  );

  fp_csa #(.WIDTH(48)) u_level2_1 (
    .x    (level1[3]),
    .y    (level1[4]),
    .z    (level1[5]),
    .sum  (level2[2]),
    .carry(level2[3])
  );

  fp_csa #(.WIDTH(48)) u_level2_2 (
    .x    (level1[6]),
    .y    (level1[7]),
    .z    (row[12]),
    .sum  (level2[4]),
    .carry(level2[5])
  );

  fp_csa #(.WIDTH(48)) u_level3_0 (
    .x    (level2[0]),
    .y    (level2[1]),
    .z    (level2[2]),
    .sum  (level3[0]),
    .carry(level3[1])
  );

  fp_csa #(.WIDTH(48)) u_level3_1 (
    .x    (level2[3]),
    .y    (level2[4]),
    .z    (level2[5]),
    .sum  (level3[2]),
    .carry(level3[3])
  );

  fp_csa #(.WIDTH(48)) u_level4 (
    .x    (level3[0]),
    .y    (level3[1]),
    .z    (level3[2]),
    .sum  (level4[0]),
    .carry(level4[1])
  );

  assign level4[2] = level3[3];

  fp_csa #(.WIDTH(48)) u_level5 (
    .x    (level4[0]),
    .y    (level4[1]),
    .z    (level4[2]),
    .sum  (tree_sum),
    .carry(tree_carry)
  );

  // STAGE 1 REGISTERS
  // The low columns hold too few bits to carry, so carry bits 4:0 and 6 are always zero and have no register.
  logic [47:0] sum_q;
  logic [47:7] carry_high_q;
  logic carry_5_q;
  logic [47:0] carry_q;
  logic signed [9:0] exponent_q;
  logic sign_q;
  logic [1:0] kind_q;

  always_ff @(posedge clk) begin
    sum_q <= tree_sum;
    carry_high_q <= tree_carry[47:7];
    carry_5_q <= tree_carry[5];
    exponent_q <= exponent;
    sign_q <= a[31] ^ b[31];
    kind_q <= kind;
  end

  assign carry_q = {carry_high_q, 1'b0, carry_5_q, 5'd0};

  // CARRY-PROPAGATE ADD
  // Only the top 26 bits are kept, and the rest fold into a sticky bit.
  logic [47:0] product;
  logic low_sticky;

  assign product = sum_q + carry_q;
  assign low_sticky = product[21:0] != 22'd0;

  // STAGE 2 REGISTERS
  logic [47:22] product_q;
  logic low_sticky_q;
  logic signed [9:0] exponent_q2;
  logic sign_q2;
  logic [1:0] kind_q2;

  always_ff @(posedge clk) begin
    product_q <= product[47:22];
    low_sticky_q <= low_sticky;
    exponent_q2 <= exponent_q;
    sign_q2 <= sign_q;
    kind_q2 <= kind_q;
  end

  // NORMALIZE AND ROUND
  logic high;
  logic [23:0] kept;
  logic round_bit;
  logic sticky;
  logic round_up;
  logic [24:0] rounded;
  logic signed [9:0] exponent_final;

  assign high = product_q[47];
  assign kept = high ? product_q[47:24] : product_q[46:23];
  assign round_bit = high ? product_q[23] : product_q[22];
  assign sticky = high ? (product_q[22] | low_sticky_q) : low_sticky_q;
  assign round_up = round_bit & (sticky | kept[0]);
  assign rounded = {1'b0, kept} + {24'd0, round_up};
  assign exponent_final = exponent_q2 + signed'({9'd0, high}) + signed'({9'd0, rounded[24]});

  // RESULT
  logic [31:0] result;

  always_comb begin
    case (kind_q2)
      KIND_NAN: result = 32'h7fc0_0000;
      KIND_INF: result = {sign_q2, 8'hff, 23'd0};
      KIND_ZERO: result = {sign_q2, 31'd0};
      default: begin
        if (exponent_final >= 10'sd255) begin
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
