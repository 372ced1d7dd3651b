// Hit return: per-row queues that pair each row's results with their rays and send the hit words out.
module hit_return
  import isect_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,
  input  logic                          ports_opening,

  // RESERVATION AND LABELS
  input  logic                          start_valid,     // a pair starts on start_row
  input  logic [1:0]                    start_row,
  output logic [ROWS-1:0]               return_space,
  input  logic                          label_valid,
  input  logic [1:0]                    label_row,
  input  logic [TAG_W-1:0]              label_tag,
  input  logic [2:0]                    label_slot,

  // COLUMN 0 RESULTS
  input  logic [ROWS-1:0]               chain_valid,
  input  logic [ROWS-1:0][CHAIN_W-1:0]  chain_data,

  // SLOT RELEASE
  input  logic [SLOTS-1:0][LEAF_W-1:0]  slot_leaf,
  output logic                          release_valid,
  output logic [SLOT_W-1:0]             release_slot,

  // HIT PORT
  output logic                          hit_valid,
  input  logic                          hit_ready,
  output logic [HIT_W-1:0]              hit_data,

  output logic                          hit_sent,        // event, one cycle
  output logic                          return_idle
);

  localparam int INDEX_W = 4;                            // entry of a row queue
  localparam int COUNT_W = INDEX_W + 1;

  // Entries are reserved when a pair starts, labelled when its ray is read, completed by the row's result in
  // start order, and freed when the hit word is loaded for the port. A row starts no pair without a free entry,
  // so a result always finds its entry and nothing in the row waits. The slot's leaf pointer is read into the hit
  // word at that load and the slot's count is released after it, so the entries need not hold the pointer.
  logic [ROWS-1:0][RETURN_DEPTH-1:0][TAG_W-1:0]  entry_tag;
  logic [ROWS-1:0][RETURN_DEPTH-1:0][2:0]        entry_slot;
  chain_t [ROWS-1:0][RETURN_DEPTH-1:0]           entry_result;
  logic [ROWS-1:0][COUNT_W-1:0]                  completed;       // completed and not yet loaded
  logic [ROWS-1:0][INDEX_W-1:0]                  label_pointer;
  logic [ROWS-1:0][INDEX_W-1:0]                  done_pointer;
  logic [ROWS-1:0][INDEX_W-1:0]                  head_pointer;
  logic [ROWS-1:0][COUNT_W-1:0]                  reserved;

  logic [ROWS-1:0]                               result_valid;
  chain_t [ROWS-1:0]                             result;

  logic                                          out_valid;       // word on the port
  logic                                          out_move;
  logic                                          out_clock;
  logic                                          skid_valid;      // word behind it
  logic                                          skid_clock;
  logic [HIT_W-1:0]                              skid_data;
  logic [HIT_W-1:0]                              word;
  logic                                          load;
  logic [1:0]                                    priority_row;
  logic [1:0]                                    priority_next;
  logic [ROWS-1:0][COUNT_W-1:0]                  completed_next;
  logic [1:0]                                    pick_row_next;
  logic [ROWS-1:0]                               waiting_out;
  logic                                          pick_valid;
  logic [1:0]                                    pick_row;
  logic [TAG_W-1:0]                              pick_tag;
  logic [2:0]                                    pick_slot;
  chain_t                                        pick_result;
  logic [LEAF_W-1:0]                             pick_leaf;
  logic [ROWS-1:0][LEAF_W-1:0]                   head_leaf;
  logic                                          sent;

  // RESERVATION
  for (genvar r = 0; r < ROWS; r++) begin : g_space
    assign return_space[r] = reserved[r] < COUNT_W'(RETURN_DEPTH);
  end

  // COLUMN 0 RESULTS
  always_ff @(posedge clk) begin
    if (reset)
      result_valid <= '0;
    else
      result_valid <= chain_valid;
  end

  for (genvar r = 0; r < ROWS; r++) begin : g_result
    logic   column_clock;
    chain_t column_result;

    clock_gate u_column_gate (
      .clk        (clk),
      .enable     (chain_valid[r]),
      .test_enable(scan_en),
      .gclk       (column_clock)
    );

    always_ff @(posedge column_clock)
      column_result <= chain_data[r];

    assign result[r] = column_result;
  end

  // ENTRIES
  // Each entry's label and result are written once, through clock gates of their own.
  for (genvar r = 0; r < ROWS; r++) begin : g_row
    for (genvar e = 0; e < RETURN_DEPTH; e++) begin : g_entry
      logic             label_clock;
      logic             result_clock;
      logic [TAG_W-1:0] tag_word;
      logic [2:0]       slot_word;
      chain_t           result_word;

      clock_gate u_label_gate (
        .clk        (clk),
        .enable     (label_valid && label_row == 2'(r) && label_pointer[r] == INDEX_W'(e)),
        .test_enable(scan_en),
        .gclk       (label_clock)
      );

      clock_gate u_result_gate (
        .clk        (clk),
        .enable     (result_valid[r] && done_pointer[r] == INDEX_W'(e)),
        .test_enable(scan_en),
        .gclk       (result_clock)
      );

      always_ff @(posedge label_clock) begin
        tag_word <= label_tag;
        slot_word <= label_slot;
      end

      always_ff @(posedge result_clock)
        result_word <= result[r];

      assign entry_tag[r][e] = tag_word;
      assign entry_slot[r][e] = slot_word;
      assign entry_result[r][e] = result_word;
    end
  end

  // OUTPUT
  // The row to load next is chosen a cycle ahead from the next completion counts, so the selects of the output
  // multiplexers start from flops. Each row looks up its own head's leaf pointer.
  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      completed_next[r] = completed[r] + COUNT_W'(result_valid[r]) - COUNT_W'(load && pick_row == 2'(r));
      waiting_out[r] = completed_next[r] != '0;
      head_leaf[r] = slot_leaf[r * SLOTS_PER_ROW + int'(entry_slot[r][head_pointer[r]])];
    end
    priority_next = load ? pick_row + 2'd1 : priority_row;
    pick_row_next = priority_next;
    for (int k = ROWS - 1; k >= 0; k--)
      if (waiting_out[2'(priority_next + 2'(k))])
        pick_row_next = 2'(priority_next + 2'(k));
    pick_tag = entry_tag[pick_row][head_pointer[pick_row]];
    pick_slot = entry_slot[pick_row][head_pointer[pick_row]];
    pick_result = entry_result[pick_row][head_pointer[pick_row]];
    pick_leaf = head_leaf[pick_row];
  end

  // A miss goes out as t = +infinity, index 0 and status 0, whatever else the chain word holds.
  always_comb begin
    word[31:0] = pick_result.hit ? pick_result.t : FP_POS_INF;
    word[63:32] = {5'b0, pick_leaf, pick_result.hit ? pick_result.index : 3'd0};
    word[71:64] = pick_tag;
    word[95:72] = {21'b0, pick_result.hit ? pick_result.kind : KIND_NONE, pick_result.hit};
  end

  // The port register has a skid register behind it. A word is loaded only while the skid register is empty, so
  // hit_ready steers only the two registers and reaches no queue.
  assign sent = hit_valid & hit_ready;
  assign load = pick_valid & ~skid_valid;
  assign out_move = (~out_valid | sent) & (skid_valid | load);

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      priority_row <= '0;
      pick_valid <= 1'b0;
      pick_row <= '0;
      release_valid <= 1'b0;
    end else begin
      release_valid <= load;
      if (~out_valid | sent) begin
        out_valid <= skid_valid | load;
        skid_valid <= 1'b0;
      end else begin
        skid_valid <= skid_valid | load;
      end
      priority_row <= priority_next;
      pick_valid <= |waiting_out;
      pick_row <= pick_row_next;
    end
  end

  // hit_valid is a flop of its own with the port release folded in.
  always_ff @(posedge clk)
    hit_valid <= ports_opening & ~reset & ((out_valid & ~sent) | skid_valid | load);

  // The release goes to the directory a cycle after the load, which keeps the output pick off the directory's
  // decision path. The slot stays counted in that cycle, and its pointer is already in the hit word.
  always_ff @(posedge clk)
    release_slot <= {pick_row, pick_slot};

  clock_gate u_out_gate (
    .clk        (clk),
    .enable     (out_move),
    .test_enable(scan_en),
    .gclk       (out_clock)
  );

  clock_gate u_skid_gate (
    .clk        (clk),
    .enable     (load & out_valid & ~sent),
    .test_enable(scan_en),
    .gclk       (skid_clock)
  );

  always_ff @(posedge out_clock)
    hit_data <= skid_valid ? skid_data : word;

  always_ff @(posedge skid_clock)
    skid_data <= word;

  // POINTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      completed <= '0;
      label_pointer <= '0;
      done_pointer <= '0;
      head_pointer <= '0;
      reserved <= '0;
      hit_sent <= 1'b0;
      return_idle <= 1'b1;
    end else begin
      for (int r = 0; r < ROWS; r++) begin
        if (label_valid && label_row == 2'(r))
          label_pointer[r] <= label_pointer[r] + 1'b1;
        if (result_valid[r])
          done_pointer[r] <= done_pointer[r] + 1'b1;
        if (load && pick_row == 2'(r))
          head_pointer[r] <= head_pointer[r] + 1'b1;
        completed[r] <= completed_next[r];
        reserved[r] <= reserved[r] + COUNT_W'(start_valid && start_row == 2'(r))
                       - COUNT_W'(load && pick_row == 2'(r));
      end
      hit_sent <= sent;
      return_idle <= (reserved == '0) & ~out_valid & ~skid_valid;
    end
  end

`ifndef SYNTHESIS
  // CHECKS
  logic [ROWS-1:0][COUNT_W-1:0] in_flight;

  always_ff @(posedge clk)
    for (int r = 0; r < ROWS; r++)
      if (reset)
        in_flight[r] <= '0;
      else
        in_flight[r] <= in_flight[r] + COUNT_W'(start_valid && start_row == 2'(r)) - COUNT_W'(result_valid[r]);

  for (genvar r = 0; r < ROWS; r++) begin : g_checks
    result_has_pair: assert property (@(posedge clk) disable iff (reset !== 1'b0) chain_valid[r] |-> in_flight[r] != '0);
  end
`endif

endmodule
