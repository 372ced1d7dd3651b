// Sphere and disk tests of the tile's two primitives on shared binary32 units, by a static modulo schedule.
module prim_engine
  import isect_pkg::*;
  import prim_schedule_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic [BEAT_W-1:0] beat,
  input  logic              ray_load,
  input  logic              own_next,
  input  logic [1:0]        own_kind,
  input  logic [2:0]        own_index,

  output logic              own_valid,
  output chain_t            own
);

  localparam int UNITS = LANES + ADDER_UNITS + 1;
  localparam int PORTS = 2 * UNITS;
  localparam int SUB_PORT = PORTS;
  localparam int SQRT_PORT = PORTS + ADDER_UNITS;
  localparam int DIV_PORT = 2 * (LANES + ADDER_UNITS);
  localparam int SOURCE_BEAT = 9;
  localparam int SOURCE_MUL = 16;
  localparam int SOURCE_ADD = SOURCE_MUL + LANES;
  localparam int SOURCE_DIV = SOURCE_ADD + ADDER_UNITS;
  localparam int SOURCE_STORE = SOURCE_DIV + 1;

  typedef struct packed {
    logic       valid;
    logic [1:0] kind_a;
    logic [2:0] index_a;
    logic [1:0] kind_b;
    logic [2:0] index_b;
  } record_t;

  function automatic logic in_class(logic [1:0] kind, int kind_class);
    if (kind_class == CLASS_SPHERE) begin
      return kind != KIND_DISK;
    end
    if (kind_class == CLASS_DISK) begin
      return kind == KIND_DISK;
    end
    return 1'b1;
  endfunction

  // PAIR START
  // A pair starts with the first own beat after a ray beat. The second own beat follows in the next cycle.
  logic armed_q;
  logic pending_q;
  logic start;
  logic second;

  assign start = own_next && !pending_q && (armed_q || ray_load);
  assign second = own_next && pending_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed_q <= 1'b0;
      pending_q <= 1'b0;
    end else begin
      armed_q <= (armed_q || ray_load) && !start;
      pending_q <= start;
    end
  end

  // PHASE AND PAIR RECORDS
  // The phase counts the schedule modulo INTERVAL and is one-hot. Record m holds the pair that started between
  // m * INTERVAL and m * INTERVAL + INTERVAL - 1 cycles ago. A start realigns both, which is safe because pairs
  // start a multiple of INTERVAL apart or once the last pair has left.
  logic [INTERVAL-1:0] phase_q;
  logic [INTERVAL-1:0] phase_d;
  record_t record_q [RECORDS];
  record_t record_d [RECORDS];
  logic shift;
  logic busy;

  assign shift = start || phase_q[INTERVAL-1];

  always_comb begin
    phase_d = shift ? INTERVAL'(1) : {phase_q[INTERVAL-2:0], 1'b0};
    for (int m = 0; m < RECORDS; m++) begin
      record_d[m] = record_q[m];
    end
    if (shift) begin
      for (int m = RECORDS - 1; m > 0; m--) begin
        record_d[m] = record_q[m-1];
      end
      record_d[0] = '0;
      record_d[0].valid = start;
      record_d[0].kind_a = own_kind;
      record_d[0].index_a = own_index;
    end
    if (second) begin
      record_d[0].kind_b = own_kind;
      record_d[0].index_b = own_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_q <= INTERVAL'(1);
      for (int m = 0; m < RECORDS; m++) begin
        record_q[m] <= '0;
      end
    end else begin
      phase_q <= phase_d;
      for (int m = 0; m < RECORDS; m++) begin
        record_q[m] <= record_d[m];
      end
    end
  end

  always_comb begin
    busy = 1'b0;
    for (int m = 0; m < RECORDS; m++) begin
      busy = busy || record_q[m].valid;
    end
  end

  // OPERAND SELECTS
  // Selects are decoded from the next phase and records and registered, so that the multiplexers in front of
  // the units start from flops.
  logic [ACTIVITIES-1:0] activity_d;
  logic [INPUTS-1:0] select_d;
  logic [INPUTS-1:0] select_q;

  always_comb begin
    for (int a = 0; a < ACTIVITIES; a++) begin
      record_t record;
      logic [1:0] kind;
      record = record_d[ACTIVITY_OFFSET[a] / INTERVAL];
      kind = (ACTIVITY_PRIM[a] == 1) ? record.kind_b : record.kind_a;
      activity_d[a] = phase_d[ACTIVITY_OFFSET[a] % INTERVAL] && record.valid && in_class(kind, ACTIVITY_CLASS[a]);
    end
  end

  always_comb begin
    select_d = '0;
    for (int k = 0; k < TERMS; k++) begin
      select_d[TERM_INPUT[k]] = select_d[TERM_INPUT[k]] || activity_d[TERM_ACTIVITY[k]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_q <= '0;
    end else begin
      select_q <= select_d;
    end
  end

  // ISSUE
  // The divider takes an operation in a cycle in which any of its ports is selected. The bit is registered beside
  // the selects, so that the divider's clock gates are enabled from flops. The multipliers work in every cycle of
  // a full schedule, and the adders are shared with the ray setup, so neither is gated.
  // The divider keeps its last result where it had no operation. Such a result is never used: store copies taken
  // in a slot of the other kind are read only by that kind's slots, and prim_finish takes the sphere or the disk
  // inputs by kind.
  logic div_issue_d;
  logic div_issue_q;

  always_comb begin
    div_issue_d = 1'b0;
    for (int i = 0; i < INPUTS; i++) begin
      if (INPUT_PORT[i] == DIV_PORT || INPUT_PORT[i] == DIV_PORT + 1 || INPUT_PORT[i] == SQRT_PORT) begin
        div_issue_d = div_issue_d || select_d[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      div_issue_q <= 1'b0;
    end else begin
      div_issue_q <= div_issue_d;
    end
  end

  // RAY REGISTER
  ray_beat_t ray_q;
  logic ray_clock;

  clock_gate u_ray_gate (
    .clk        (clk),
    .enable     (ray_load),
    .test_enable(scan_en),
    .gclk       (ray_clock)
  );

  always_ff @(posedge ray_clock) begin
    ray_q <= ray_beat_t'(beat);
  end

  // SOURCES
  prim_beat_t beat_prim;
  logic [31:0] mul_y [LANES];
  logic [31:0] add_y [ADDER_UNITS];
  logic [31:0] div_y;
  logic [31:0] source [SOURCES];

  assign beat_prim = prim_beat_t'(beat);

  assign source[0] = ray_q.org_x;
  assign source[1] = ray_q.org_y;
  assign source[2] = ray_q.org_z;
  assign source[3] = ray_q.dir_x;
  assign source[4] = ray_q.dir_y;
  assign source[5] = ray_q.dir_z;
  assign source[6] = ray_q.t_min;
  assign source[7] = ray_q.t_max;
  assign source[8] = ray_q.a;
  assign source[SOURCE_BEAT + 0] = beat_prim.prim.center_x;
  assign source[SOURCE_BEAT + 1] = beat_prim.prim.center_y;
  assign source[SOURCE_BEAT + 2] = beat_prim.prim.center_z;
  assign source[SOURCE_BEAT + 3] = beat_prim.prim.radius;
  assign source[SOURCE_BEAT + 4] = beat_prim.prim.normal_x;
  assign source[SOURCE_BEAT + 5] = beat_prim.prim.normal_y;
  assign source[SOURCE_BEAT + 6] = beat_prim.prim.normal_z;

  for (genvar u = 0; u < LANES; u++) begin : g_mul_source
    assign source[SOURCE_MUL + u] = mul_y[u];
  end

  for (genvar u = 0; u < ADDER_UNITS; u++) begin : g_add_source
    assign source[SOURCE_ADD + u] = add_y[u];
  end

  assign source[SOURCE_DIV] = div_y;

  // OPERAND STORE
  // Each chain of copies shifts once per INTERVAL, in the phase in which its value is written, so a read in a
  // given cycle of the schedule always finds its value in the same copy.
  logic [CLOCKS-1:0] store_clock;

  for (genvar c = 0; c < CLOCKS; c++) begin : g_store_gate
    clock_gate u_gate (
      .clk        (clk),
      .enable     (phase_q[CLOCK_PHASE[c]] && busy),
      .test_enable(scan_en),
      .gclk       (store_clock[c])
    );
  end

  for (genvar i = 0; i < STORES; i++) begin : g_store
    logic [31:0] copy_q;

    always_ff @(posedge store_clock[STORE_CLOCK[i]]) begin
      copy_q <= source[STORE_SOURCE[i]];
    end

    assign source[SOURCE_STORE + i] = copy_q;
  end

  // OPERAND MULTIPLEXERS
  logic [31:0] operand [PORTS];
  logic [ADDER_UNITS-1:0] subtract;
  logic op_sqrt;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      operand[p] = '0;
    end
    for (int i = 0; i < INPUTS; i++) begin
      if (INPUT_PORT[i] < PORTS) begin
        operand[INPUT_PORT[i]] = operand[INPUT_PORT[i]]
                               | ({32{select_q[i]}} & (source[INPUT_SOURCE[i]] ^ {INPUT_NEG[i] == 1, 31'd0}));
      end
    end
  end

  always_comb begin
    subtract = '0;
    op_sqrt = 1'b0;
    for (int i = 0; i < INPUTS; i++) begin
      for (int u = 0; u < ADDER_UNITS; u++) begin
        if (INPUT_PORT[i] == SUB_PORT + u) begin
          if (INPUT_SOURCE[i] == CONTROL_SIGN_A) begin
            subtract[u] = subtract[u] || (select_q[i] && operand[2 * (LANES + u)][31]);
          end else begin
            subtract[u] = subtract[u] || select_q[i];
          end
        end
      end
      if (INPUT_PORT[i] == SQRT_PORT) begin
        op_sqrt = op_sqrt || select_q[i];
      end
    end
  end

  // UNITS
  for (genvar u = 0; u < LANES; u++) begin : g_mul
    fp_mul u_mul (
      .clk(clk),
      .a  (operand[2 * u]),
      .b  (operand[2 * u + 1]),
      .y  (mul_y[u])
    );
  end

  for (genvar u = 0; u < ADDER_UNITS; u++) begin : g_add
    fp_add u_add (
      .clk(clk),
      .a  (operand[2 * (LANES + u)]),
      .b  (operand[2 * (LANES + u) + 1]),
      .sub(subtract[u]),
      .y  (add_y[u])
    );
  end

  fp_divsqrt u_div (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .valid  (div_issue_q),
    .op_sqrt(op_sqrt),
    .a      (operand[DIV_PORT]),
    .b      (operand[DIV_PORT + 1]),
    .y      (div_y)
  );

  // FINISH
  chain_t result_last [2];

  for (genvar p = 0; p < 2; p++) begin : g_finish
    // Sign of delta, kept as one bit until the finish
    logic delta_negative;
    logic [FLAG_COPIES[p]-1:0] flag_q;
    logic [1:0] unused_flags;

    fp_cmp u_delta_sign (
      .a        (add_y[DELTA_ADDER[p]]),
      .b        (32'd0),
      .lt       (delta_negative),
      .le       (unused_flags[0]),
      .unordered(unused_flags[1])
    );

    always_ff @(posedge clk) begin
      if (phase_q[DELTA_PHASE[p]]) begin
        flag_q <= FLAG_COPIES[p]'({flag_q, delta_negative});
      end
    end

    record_t finish_record;
    logic [1:0] kind;
    logic [2:0] index;
    chain_t result;

    assign finish_record = record_q[FINISH_OFFSET[p] / INTERVAL];
    assign kind = (p == 1) ? finish_record.kind_b : finish_record.kind_a;
    assign index = (p == 1) ? finish_record.index_b : finish_record.index_a;

    prim_finish u_finish (
      .kind          (kind),
      .index         (index),
      .t_min         (source[FINISH_T_MIN[p]]),
      .t_max         (source[FINISH_T_MAX[p]]),
      .delta_negative(flag_q[FLAG_COPIES[p]-1]),
      .near_root     (source[FINISH_T1[p]]),
      .far_root      (source[FINISH_T2[p]]),
      .plane_t       (source[FINISH_T[p]]),
      .distance      (source[FINISH_DIST[p]]),
      .radius        (source[FINISH_RADIUS[p]]),
      .result        (result)
    );

    chain_t result_q [RESULT_COPIES[p]];
    logic result_clock;

    clock_gate u_result_gate (
      .clk        (clk),
      .enable     (phase_q[FINISH_OFFSET[p] % INTERVAL]),
      .test_enable(scan_en),
      .gclk       (result_clock)
    );

    always_ff @(posedge result_clock) begin
      result_q[0] <= result;
      for (int j = 1; j < RESULT_COPIES[p]; j++) begin
        result_q[j] <= result_q[j-1];
      end
    end

    assign result_last[p] = result_q[RESULT_COPIES[p]-1];
  end

  // OWN RESULT
  chain_t nearer;
  logic own_valid_q;
  chain_t own_q;

  hit_select u_own_select (
    .first (result_last[0]),
    .second(result_last[1]),
    .nearer(nearer)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      own_valid_q <= 1'b0;
    end else begin
      own_valid_q <= phase_q[OWN_OFFSET % INTERVAL] && record_q[OWN_OFFSET / INTERVAL].valid;
    end
  end

  logic own_clock;

  clock_gate u_own_gate (
    .clk        (clk),
    .enable     (phase_q[OWN_OFFSET % INTERVAL]),
    .test_enable(scan_en),
    .gclk       (own_clock)
  );

  always_ff @(posedge own_clock) begin
    own_q <= nearer;
  end

  assign own_valid = own_valid_q;
  assign own = own_q;

endmodule
