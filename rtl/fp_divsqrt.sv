// Binary32 divide and square root on one radix-4 digit-recurrence pipeline.
module fp_divsqrt
  import isect_pkg::DIVSQRT_LATENCY;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        valid,              // an operation enters in this cycle
  input  logic        op_sqrt,            // 1: sqrt(a), 0: a / b
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] y
);

  localparam logic [1:0] KIND_NORMAL = 2'd0;
  localparam logic [1:0] KIND_ZERO = 2'd1;
  localparam logic [1:0] KIND_INF = 2'd2;
  localparam logic [1:0] KIND_NAN = 2'd3;

  // The first stage unpacks and takes digit 1, the last one rounds, and the ranks between share digits 2 to 13
  // as evenly as they can.
  localparam int DIGITS = 13;
  localparam int RANKS = DIVSQRT_LATENCY - 1;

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
    if (op_sqrt) begin
      if (a_nan || (a[31] && !a_zero)) begin
        kind = KIND_NAN;
      end else if (a_inf) begin
        kind = KIND_INF;
      end else if (a_zero) begin
        kind = KIND_ZERO;
      end else begin
        kind = KIND_NORMAL;
      end
    end else begin
      if (a_nan || b_nan || (a_inf && b_inf) || (a_zero && b_zero)) begin
        kind = KIND_NAN;
      end else if (a_inf || b_zero) begin
        kind = KIND_INF;
      end else if (a_zero || b_inf) begin
        kind = KIND_ZERO;
      end else begin
        kind = KIND_NORMAL;
      end
    end
  end

  // EXPONENT
  // A dividend below the divisor is doubled so that the quotient lies in [1, 2). A square root of an odd
  // unbiased exponent doubles the radicand instead.
  logic small_dividend;
  logic signed [9:0] exponent;

  assign small_dividend = a[22:0] < b[22:0];

  always_comb begin
    if (op_sqrt) begin
      exponent = signed'(({2'b00, a[30:23]} + 10'd127) >> 1);
    end else begin
      exponent = signed'({2'b00, a[30:23]}) - signed'({2'b00, b[30:23]}) + 10'sd127
               - signed'({9'd0, small_dividend});
    end
  end

  // INITIAL REMAINDER AND ROOT
  // Divide: remainder x/4 against divisor d in [1, 2). Square root: radicand x/4 in [1/4, 1), partial root
  // S = 1, remainder x/4 - 1, and the root register holds 2·S.
  logic [23:0] a_significand;
  logic [28:0] sum_initial;
  logic [27:1] root_initial;

  assign a_significand = {1'b1, a[22:0]};

  always_comb begin
    if (op_sqrt) begin
      sum_initial = a[23] ? {3'b111, 1'b0, a_significand, 1'b0} : {3'b111, a_significand, 2'b00};
      root_initial = {1'b1, 26'd0};
    end else begin
      sum_initial = small_dividend ? {3'b000, a_significand, 2'b00} : {4'b0000, a_significand, 1'b0};
      root_initial = {1'b0, 1'b1, b[22:0], 2'b00};
    end
  end

  // VALID BITS
  // Rank r loads only in a cycle in which an operation enters it, on stage_valid[r - 1], and the result register
  // on stage_valid[RANKS].
  logic [RANKS:1] valid_q;
  logic [RANKS:0] stage_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[RANKS-1:1], valid};
    end
  end

  assign stage_valid = {valid_q, valid};

  // RECURRENCE
  logic [28:0] sum_q [1:RANKS];
  logic [28:0] carry_q [1:RANKS];
  logic [27:1] root_q [1:RANKS];
  logic [26:0] root_minus_q [1:RANKS];
  logic [25:0] neg_q [1:RANKS];           // quotient's negative digits, digit k on bits 27-2k and 26-2k
  logic mode_q [1:RANKS];
  logic sign_q [1:RANKS];
  logic [1:0] kind_q [1:RANKS];
  logic signed [9:0] exponent_q [1:RANKS];

  for (genvar r = 1; r <= RANKS; r++) begin : g_stage
    localparam int LAST = 1 + ((DIGITS - 1) * (r - 1) + RANKS - 2) / (RANKS - 1);
    localparam int PREVIOUS = (r == 1) ? 0 : 1 + ((DIGITS - 1) * (r - 2) + RANKS - 2) / (RANKS - 1);
    localparam int FIRST = PREVIOUS + 1;

    logic [28:0] sum [FIRST-1:LAST];
    logic [28:0] carry [FIRST-1:LAST];
    logic [27:1] root [FIRST-1:LAST];
    logic [26:0] root_minus [FIRST-1:LAST];
    logic [2:0] interval [FIRST-1:LAST];
    logic [27-2*FIRST:26-2*LAST] neg;
    logic mode;

    if (r == 1) begin : g_input
      assign sum[0] = sum_initial;
      assign carry[0] = '0;
      assign root[0] = root_initial;
      assign root_minus[0] = '0;
      assign interval[0] = op_sqrt ? 3'd7 : b[22:20];
      assign mode = op_sqrt;
    end else begin : g_chain
      assign sum[FIRST-1] = sum_q[r-1];
      assign carry[FIRST-1] = carry_q[r-1];
      assign root[FIRST-1] = root_q[r-1];
      assign root_minus[FIRST-1] = root_minus_q[r-1];
      assign interval[FIRST-1] = root_q[r-1][27] ? 3'd7 : root_q[r-1][25:23];
      assign mode = mode_q[r-1];
    end

    for (genvar k = FIRST; k <= LAST; k++) begin : g_step
      fp_divsqrt_step #(.STEP(k)) u_step (
        .op_sqrt       (mode),
        .sum_in        (sum[k-1]),
        .carry_in      (carry[k-1]),
        .root_in       (root[k-1]),
        .root_minus_in (root_minus[k-1]),
        .interval_in   (interval[k-1]),
        .sum_out       (sum[k]),
        .carry_out     (carry[k]),
        .root_out      (root[k]),
        .root_minus_out(root_minus[k]),
        .interval_out  (interval[k]),
        .digit_neg     (neg[27-2*k:26-2*k])
      );
    end

    // STAGE REGISTERS
    // Registers hold only the digits and root bits known so far.
    logic rank_clock;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (stage_valid[r-1]),
      .test_enable(scan_en),
      .gclk       (rank_clock)
    );

    logic mode_reg;
    logic sign_reg;
    logic [1:0] kind_reg;
    logic signed [9:0] exponent_reg;

    if (r == 1) begin : g_first_registers
      always_ff @(posedge rank_clock) begin
        mode_reg <= op_sqrt;
        sign_reg <= op_sqrt ? a[31] : a[31] ^ b[31];
        kind_reg <= kind;
        exponent_reg <= exponent;
      end
    end else begin : g_next_registers
      always_ff @(posedge rank_clock) begin
        mode_reg <= mode_q[r-1];
        sign_reg <= sign_q[r-1];
        kind_reg <= kind_q[r-1];
        exponent_reg <= exponent_q[r-1];
      end
    end

    assign mode_q[r] = mode_reg;
    assign sign_q[r] = sign_reg;
    assign kind_q[r] = kind_reg;
    assign exponent_q[r] = exponent_reg;

    // Remainder. Until the last two digits the multiples have zeros in bits 2:0, so a positive digit's +1
    // leaves the sum word's bits 2:0 at {p, p, 0} and the carry word's bits 3:0 at {0, 0, p, 0}, with p the
    // sign of the digit, and only p is kept. The carry word's bit 0 is always zero, and after the last digit
    // the sum word's bit 0 cannot reach the sign.
    if (LAST < DIGITS - 1) begin : g_short_remainder
      logic [28:3] sum_reg;
      logic [28:4] carry_reg;
      logic positive_reg;

      always_ff @(posedge rank_clock) begin
        sum_reg <= sum[LAST][28:3];
        carry_reg <= carry[LAST][28:4];
        positive_reg <= sum[LAST][1];
      end

      assign sum_q[r] = {sum_reg, positive_reg, positive_reg, 1'b0};
      assign carry_q[r] = {carry_reg, 2'b00, positive_reg, 1'b0};
    end else if (LAST < DIGITS) begin : g_whole_remainder
      logic [28:0] sum_reg;
      logic [28:1] carry_reg;

      always_ff @(posedge rank_clock) begin
        sum_reg <= sum[LAST];
        carry_reg <= carry[LAST][28:1];
      end

      assign sum_q[r] = sum_reg;
      assign carry_q[r] = {carry_reg, 1'b0};
    end else begin : g_final_remainder
      logic [28:1] sum_reg;
      logic [28:1] carry_reg;

      always_ff @(posedge rank_clock) begin
        sum_reg <= sum[LAST][28:1];
        carry_reg <= carry[LAST][28:1];
      end

      assign sum_q[r] = {sum_reg, 1'b0};
      assign carry_q[r] = {carry_reg, 1'b0};
    end

    // Root. Its two lowest bits stay zero until the last digit, after which only bits 26:2 are read.
    if (LAST < DIGITS) begin : g_partial_root
      logic [27:3] root_reg;
      logic [26:27-2*LAST] root_minus_reg;

      always_ff @(posedge rank_clock) begin
        root_reg <= root[LAST][27:3];
        root_minus_reg <= root_minus[LAST][26:27-2*LAST];
      end

      assign root_q[r] = {root_reg, 2'b00};
      assign root_minus_q[r] = {root_minus_reg, {(27 - 2 * LAST){1'b0}}};
    end else begin : g_final_root
      logic [26:2] root_reg;
      logic [26:1] root_minus_reg;

      always_ff @(posedge rank_clock) begin
        root_reg <= root[LAST][26:2];
        root_minus_reg <= root_minus[LAST][26:1];
      end

      assign root_q[r] = {1'b0, root_reg, 1'b0};
      assign root_minus_q[r] = {root_minus_reg, 1'b0};
    end

    // Negative quotient digits. The first digit of a divide is +1 or +2, so digits start at the second.
    if (r == 1) begin : g_no_digits
      assign neg_q[r] = '0;
    end else begin : g_digits
      logic [23:26-2*LAST] neg_reg;

      if (PREVIOUS == 1) begin : g_first_digits
        always_ff @(posedge rank_clock) begin
          neg_reg <= neg;
        end
      end else begin : g_more_digits
        always_ff @(posedge rank_clock) begin
          neg_reg <= {neg_q[r-1][23:26-2*PREVIOUS], neg};
        end
      end

      if (LAST < DIGITS) begin : g_partial_digits
        assign neg_q[r] = {2'b00, neg_reg, {(26 - 2 * LAST){1'b0}}};
      end else begin : g_all_digits
        assign neg_q[r] = {2'b00, neg_reg};
      end
    end
  end

  // CORRECTION
  // A negative final remainder means the digits overshot by one unit: take the quotient less one, or the root
  // less one unit. A divide's positive digits sit one place up in the register of the root less one unit.
  logic [28:0] remainder;
  logic overshoot;
  logic [25:0] quotient;
  logic [24:0] root_value;
  logic [24:0] significand;

  assign remainder = sum_q[RANKS] + carry_q[RANKS];
  assign overshoot = remainder[28];
  assign quotient = root_minus_q[RANKS][26:1] + ~neg_q[RANKS] + {25'd0, ~overshoot};
  assign root_value = overshoot ? root_minus_q[RANKS][26:2] : root_q[RANKS][26:2];
  assign significand = mode_q[RANKS] ? root_value : quotient[24:0];

  // ROUND
  // A quotient or square root of binary32 operands never lies halfway between two neighbours, so the round bit
  // alone decides the increment.
  logic [24:0] rounded;
  logic signed [9:0] exponent_final;

  assign rounded = {1'b0, significand[24:1]} + {24'd0, significand[0]};
  assign exponent_final = exponent_q[RANKS] + signed'({9'd0, rounded[24]});

  // RESULT
  logic [31:0] result;

  always_comb begin
    case (kind_q[RANKS])
      KIND_NAN: result = 32'h7fc0_0000;
      KIND_INF: result = {sign_q[RANKS], 8'hff, 23'd0};
      KIND_ZERO: result = {sign_q[RANKS], 31'd0};
      default: begin
        if (exponent_final >= 10'sd255) begin
          result = {sign_q[RANKS], 8'hff, 23'd0};
        end else if (exponent_final <= 10'sd0) begin
          result = {sign_q[RANKS], 31'd0};
        end else begin
          result = {sign_q[RANKS], exponent_final[7:0], rounded[22:0]};
        end
      end
    endcase
  end

  logic result_clock;

  clock_gate u_result_gate (
    .clk        (clk),
    .enable     (stage_valid[RANKS]),
    .test_enable(scan_en),
    .gclk       (result_clock)
  );

  always_ff @(posedge result_clock) begin
    y <= result;
  end

endmodule
