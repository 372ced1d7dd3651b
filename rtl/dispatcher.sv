// Dispatcher: starts pairs on the four rows and streams each ray and its leaf's primitives east.
module dispatcher
  import isect_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,

  // READY QUEUES
  input  logic [ROWS-1:0]               row_ready,
  input  logic [ROWS-1:0][ENTRY_W-1:0]  row_head,
  input  logic [ROWS-1:0]               return_space,
  output logic                          pop_valid,     // a pair starts on pop_row
  output logic [1:0]                    pop_row,

  // RAY STORE
  output logic                          store_read_now,
  output logic                          store_read_next,
  output logic [ENTRY_W-1:0]            store_read_entry,
  input  logic [255:0]                  read_ray,
  input  logic [31:0]                   read_label,

  // HIT RETURN
  output logic                          label_valid,   // tag and slot of the pair started two cycles ago
  output logic [1:0]                    label_row,
  output logic [TAG_W-1:0]              label_tag,
  output logic [2:0]                    label_slot,

  // LEAF BUFFERS
  output logic [ROWS-1:0]               leaf_read,
  output logic [ROWS-1:0]               leaf_read_next,
  output logic [ROWS-1:0][5:0]          leaf_read_address,
  input  logic [ROWS-1:0][PRIM_W-1:0]   leaf_data,

  // ROW STREAMS
  output logic [ROWS-1:0]               stream_valid,
  output logic [ROWS-1:0]               stream_first,
  output logic [ROWS-1:0][BEAT_W-1:0]   stream_data,

  output logic [ROWS-1:0]               row_pair         // event, one cycle
);

  // A pair is timed from the cycle of its ray-store read. The label and ray arrive two cycles later, the ray
  // constant SETUP_LATENCY cycles after that, and the ray beat goes onto the row in the cycle after. The eight
  // primitive reads start two cycles before the ray beat, so each record reaches the row in the cycle after its
  // predecessor.
  localparam int STAGES = SETUP_LATENCY + 3;
  localparam int DATA_STAGE = 2;
  localparam int LEAF_STAGE = SETUP_LATENCY;             // leaf reads start in the next cycle
  localparam int BEAT_STAGE = SETUP_LATENCY + 2;         // ray beat loads
  localparam int SINCE_W = 7;                            // counts up to RESTART_GAP
  localparam int PHASE_W = 5;

  logic [ROWS-1:0]                 eligible;
  logic [ROWS-1:0]                 popped;
  logic [1:0]                      priority_row;
  logic [ROWS-1:0][SINCE_W-1:0]    since_start;          // cycles since the row's last start, saturating
  logic [ROWS-1:0][PHASE_W-1:0]    phase;                // the same, modulo INTERVAL
  logic [ROWS-1:0][SINCE_W-1:0]    since_start_held;     // next values without a start
  logic [ROWS-1:0][PHASE_W-1:0]    phase_held;
  logic [ROWS-1:0]                 grid_cycle_held;
  logic [ROWS-1:0]                 on_grid_held;
  logic [ROWS-1:0]                 restart_held;
  logic                            grid_taken_next;
  logic [ROWS-1:0]                 may_start;            // the row may start in this cycle as far as the tiles go

  logic [STAGES-1:0]               stage_valid;
  logic [STAGES-1:0][1:0]          stage_row;
  logic [STAGES-1:0][2:0]          stage_slot;

  logic [ROWS-1:0][255:0]          staged_ray;
  logic [ROWS-1:0]                 staging_clock;
  logic                            setup_clock;
  logic [31:0]                     ray_constant;

  logic [ROWS-1:0]                 reading;
  logic [ROWS-1:0][2:0]            read_beat;
  logic [ROWS-1:0][2:0]            read_slot;
  logic [ROWS-1:0][1:0]            record_valid;    // reads one and two cycles ago
  logic [ROWS-1:0][1:0][2:0]       record_beat;

  // ARBITER
  // The tiles' modulo schedule is free of conflicts only for pairs a whole multiple of INTERVAL apart, or at least
  // RESTART_GAP apart. A row whose tiles still run its schedule therefore starts only on its own grid of cycles,
  // and an idle row restarts in any cycle that is on no busy row's grid, which keeps the busy rows' grids apart.
  // Then no two rows ever want one cycle, and the round robin only orders restarts. A row also needs a free
  // hit-return entry.
  for (genvar r = 0; r < ROWS; r++) begin : g_start
    assign eligible[r] = row_ready[r] & return_space[r] & may_start[r];
    assign popped[r] = pop_valid & (pop_row == 2'(r));
  end

  always_comb begin
    pop_valid = |eligible;
    pop_row = priority_row;
    for (int k = ROWS - 1; k >= 0; k--)
      if (eligible[2'(priority_row + 2'(k))])
        pop_row = 2'(priority_row + 2'(k));
  end

  // The start rule is kept as a flop per row for the next cycle, formed from the counts as they will be without a
  // start. A row that starts is on its grid or restarts, so it is never on its grid in the next cycle, and the grid
  // count of the next cycle does not depend on the start. The arbiter's choice only clears its own row's flop.
  for (genvar r = 0; r < ROWS; r++) begin : g_grid
    assign since_start_held[r] = (since_start[r] < SINCE_W'(RESTART_GAP)) ? since_start[r] + 1'b1 : since_start[r];
    assign phase_held[r] = (phase[r] == PHASE_W'(INTERVAL - 1)) ? '0 : phase[r] + 1'b1;
    assign restart_held[r] = since_start_held[r] >= SINCE_W'(RESTART_GAP);
    assign grid_cycle_held[r] = ~restart_held[r] & (phase_held[r] == '0);
    assign on_grid_held[r] = grid_cycle_held[r] & (since_start_held[r] >= SINCE_W'(INTERVAL));
  end

  assign grid_taken_next = |grid_cycle_held;

  always_ff @(posedge clk) begin
    if (reset) begin
      priority_row <= '0;
      since_start <= {ROWS{SINCE_W'(RESTART_GAP)}};
      phase <= '0;
      may_start <= '1;
      row_pair <= '0;
    end else begin
      if (pop_valid)
        priority_row <= pop_row + 2'd1;
      for (int r = 0; r < ROWS; r++)
        if (popped[r]) begin
          since_start[r] <= SINCE_W'(1);
          phase[r] <= PHASE_W'(1);
          may_start[r] <= 1'b0;
        end else begin
          since_start[r] <= since_start_held[r];
          phase[r] <= phase_held[r];
          may_start[r] <= on_grid_held[r] | (restart_held[r] & ~grid_taken_next);
        end
      row_pair <= popped;
    end
  end

  // RAY STORE READ
  assign store_read_next = pop_valid;
  assign store_read_now = stage_valid[0];

  always_ff @(posedge clk)
    store_read_entry <= row_head[pop_row];

  // PAIR PIPELINE
  always_ff @(posedge clk) begin
    if (reset)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[STAGES-2:0], pop_valid};
  end

  always_ff @(posedge clk) begin
    stage_row <= {stage_row[STAGES-2:0], pop_row};
    stage_slot <= {stage_slot[STAGES-2:0], 3'b000};
    stage_slot[DATA_STAGE + 1] <= read_label[TAG_W +: 3];
  end

  assign label_valid = stage_valid[DATA_STAGE];
  assign label_row = stage_row[DATA_STAGE];
  assign label_tag = read_label[TAG_W-1:0];
  assign label_slot = read_label[TAG_W +: 3];

  // RAY SETUP
  // One gate clocks the whole ray setup, open from the cycle a ray enters until its a is out, so the paths
  // between its multipliers and adders stay on one branch of the tree.
  clock_gate u_setup_gate (
    .clk        (clk),
    .enable     (|stage_valid[DATA_STAGE +: SETUP_LATENCY]),
    .test_enable(scan_en),
    .gclk       (setup_clock)
  );

  ray_setup u_ray_setup (
    .clk  (setup_clock),
    .dir_x(read_ray[127:96]),
    .dir_y(read_ray[159:128]),
    .dir_z(read_ray[191:160]),
    .a    (ray_constant)
  );

  // STAGED RAYS
  // Each row keeps its ray from the store read until its ray beat; the next pair of the row overwrites it at the
  // earliest in the cycle that the beat is taken, since INTERVAL is at least SETUP_LATENCY.
  for (genvar r = 0; r < ROWS; r++) begin : g_staging
    logic [255:0] staged;

    clock_gate u_staging_gate (
      .clk        (clk),
      .enable     (stage_valid[DATA_STAGE] && stage_row[DATA_STAGE] == 2'(r)),
      .test_enable(scan_en),
      .gclk       (staging_clock[r])
    );

    always_ff @(posedge staging_clock[r])
      staged <= read_ray;

    assign staged_ray[r] = staged;
  end

  // LEAF READS
  // Records go out in reverse column order, indexes 6, 7, 4, 5, 2, 3, 0, 1, so that every tile's own result and
  // its east neighbor's meet in one cycle.
  function automatic logic [2:0] beat_index(logic [2:0] beat);
    return {2'd3 - beat[2:1], beat[0]};
  endfunction

  always_ff @(posedge clk) begin
    if (reset) begin
      reading <= '0;
      record_valid <= '0;
    end else begin
      for (int r = 0; r < ROWS; r++) begin
        if (stage_valid[LEAF_STAGE] && stage_row[LEAF_STAGE] == 2'(r))
          reading[r] <= 1'b1;
        else if (read_beat[r] == 3'd7)
          reading[r] <= 1'b0;
        record_valid[r] <= {record_valid[r][0], reading[r]};
      end
    end
  end

  always_ff @(posedge clk)
    for (int r = 0; r < ROWS; r++) begin
      if (stage_valid[LEAF_STAGE] && stage_row[LEAF_STAGE] == 2'(r)) begin
        read_beat[r] <= 3'd0;
        read_slot[r] <= stage_slot[LEAF_STAGE];
      end else if (reading[r]) begin
        read_beat[r] <= read_beat[r] + 3'd1;
      end
      record_beat[r] <= {record_beat[r][0], read_beat[r]};
    end

  for (genvar r = 0; r < ROWS; r++) begin : g_leaf_read
    assign leaf_read[r] = reading[r];
    assign leaf_read_next[r] = (reading[r] & (read_beat[r] != 3'd7))
                               | (stage_valid[LEAF_STAGE] & (stage_row[LEAF_STAGE] == 2'(r)));
    assign leaf_read_address[r] = {read_slot[r], beat_index(read_beat[r])};
  end

  // ROW STREAMS
  always_ff @(posedge clk) begin
    if (reset) begin
      stream_valid <= '0;
      stream_first <= '0;
    end else begin
      for (int r = 0; r < ROWS; r++) begin
        stream_valid[r] <= (stage_valid[BEAT_STAGE] && stage_row[BEAT_STAGE] == 2'(r)) || record_valid[r][1];
        stream_first[r] <= stage_valid[BEAT_STAGE] && stage_row[BEAT_STAGE] == 2'(r);
      end
    end
  end

  // The data register loads only with a beat, so between pairs it holds the last record with the valid low.
  for (genvar r = 0; r < ROWS; r++) begin : g_stream
    logic              ray_beat;
    logic              stream_clock;
    logic [BEAT_W-1:0] data;

    assign ray_beat = stage_valid[BEAT_STAGE] && stage_row[BEAT_STAGE] == 2'(r);

    clock_gate u_stream_gate (
      .clk        (clk),
      .enable     (ray_beat || record_valid[r][1]),
      .test_enable(scan_en),
      .gclk       (stream_clock)
    );

    always_ff @(posedge stream_clock)
      if (ray_beat)
        data <= {ray_constant, staged_ray[r]};
      else
        data <= {27'b0, 2'd3 - record_beat[r][1][2:1], beat_index(record_beat[r][1]), leaf_data[r]};

    assign stream_data[r] = data;
  end

`ifndef SYNTHESIS
  pair_gets_return_entry: assert property (@(posedge clk) disable iff (reset !== 1'b0)
                                           pop_valid |-> return_space[pop_row]);
  start_leaves_grid: assert property (@(posedge clk) disable iff (reset !== 1'b0) (popped & grid_cycle_held) == '0);
  initial
    staging_outlives_setup: assert (SETUP_LATENCY <= INTERVAL);
`endif

endmodule
