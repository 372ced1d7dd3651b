// Linked lists of waiting rays: one per leaf slot while it fills, and one ready queue per row.
module ray_lists
  import isect_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,

  // LINK
  input  logic                          link_valid,
  output logic                          link_ready,
  input  logic [ENTRY_W-1:0]            link_entry,
  input  logic [TAG_W-1:0]              link_tag,
  input  logic [SLOT_W-1:0]             link_slot,

  // SLOTS
  input  logic [SLOTS-1:0]              slot_resident,
  input  logic                          splice_valid,
  input  logic [SLOT_W-1:0]             splice_slot,

  // RAY STORE LABEL
  input  logic                          store_read_now,
  output logic                          label_write,
  output logic [ENTRY_W-1:0]            label_entry,
  output logic [31:0]                   label_data,

  // READY QUEUES
  input  logic                          pop_valid,
  input  logic [1:0]                    pop_row,
  output logic [ROWS-1:0]               row_ready,
  output logic [ROWS-1:0][ENTRY_W-1:0]  row_head
);

  // One table of next pointers serves every list, since a ray is on at most one list. Every cycle writes it at
  // most once, because a link waits in the cycle of a splice, and reads it at most once, for the head after a pop.
  logic [RAY_ENTRIES-1:0][ENTRY_W-1:0] next_entry;

  logic [SLOTS-1:0][ENTRY_W-1:0]       slot_head;
  logic [SLOTS-1:0][ENTRY_W-1:0]       slot_tail;
  logic [SLOTS-1:0]                    slot_listed;

  logic [ROWS-1:0][ENTRY_W-1:0]        row_tail;
  logic [ROWS-1:0]                     row_listed;
  logic                                pending;         // a row's head waits for the next-pointer read
  logic [1:0]                          pending_row;
  logic [ENTRY_W-1:0]                  pending_entry;

  // LINK STAGE
  logic                                held;
  logic [ENTRY_W-1:0]                  held_entry;
  logic [TAG_W-1:0]                    held_tag;
  logic [SLOT_W-1:0]                   held_slot;
  logic                                go;
  logic                                to_row;
  logic                                to_slot;

  // APPEND
  logic                                append;
  logic [1:0]                          append_row;
  logic [ENTRY_W-1:0]                  append_head;
  logic [ENTRY_W-1:0]                  append_tail;
  logic                                pop_single;
  logic [ROWS-1:0]                     single;
  logic [ROWS-1:0]                     popped;
  logic [ROWS-1:0]                     appended;
  logic [ROWS-1:0]                     empty_after_pop;

  logic                                next_write;
  logic [ENTRY_W-1:0]                  next_write_entry;
  logic [ENTRY_W-1:0]                  next_write_value;
  logic                                next_store;      // the write of the cycle before, into the table
  logic [ENTRY_W-1:0]                  next_store_entry;
  logic [ENTRY_W-1:0]                  next_store_value;

  // LINK STAGE
  // The label goes to the store in a cycle without a dispatch read, and in that cycle the ray joins a list, so it
  // is never visible to dispatch before it is written.
  assign go = held & ~store_read_now & ~splice_valid;
  assign link_ready = ~held | go;

  always_ff @(posedge clk) begin
    if (reset)
      held <= 1'b0;
    else if (link_ready)
      held <= link_valid;
  end

  always_ff @(posedge clk)
    if (link_ready) begin
      held_entry <= link_entry;
      held_tag <= link_tag;
      held_slot <= link_slot;
    end

  assign label_write = go;
  assign label_entry = held_entry;
  assign label_data = {{(32 - TAG_W - SLOT_W){1'b0}}, held_slot, held_tag};

  assign to_row = go & slot_resident[held_slot];
  assign to_slot = go & ~slot_resident[held_slot];

  // APPEND TO A READY QUEUE
  // A splice moves a whole slot list; a link to a resident slot adds one ray.
  always_comb begin
    append = to_row | (splice_valid & slot_listed[splice_slot]);
    if (splice_valid) begin
      append_row = splice_slot[SLOT_W-1 -: 2];
      append_head = slot_head[splice_slot];
      append_tail = slot_tail[splice_slot];
    end else begin
      append_row = held_slot[SLOT_W-1 -: 2];
      append_head = held_entry;
      append_tail = held_entry;
    end
  end

  for (genvar r = 0; r < ROWS; r++) begin : g_empty
    assign single[r] = row_head[r] == row_tail[r];
    assign popped[r] = pop_valid & (pop_row == 2'(r));
    assign appended[r] = append & (append_row == 2'(r));
    assign empty_after_pop[r] = ~row_listed[r] | (popped[r] & single[r]);
  end

  assign pop_single = single[pop_row];

  always_ff @(posedge clk) begin
    if (reset) begin
      row_listed <= '0;
      pending <= 1'b0;
    end else begin
      for (int r = 0; r < ROWS; r++)
        if (appended[r])
          row_listed[r] <= 1'b1;
        else if (popped[r] && single[r])
          row_listed[r] <= 1'b0;
      pending <= pop_valid & ~pop_single;
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < ROWS; r++) begin
      if (appended[r]) begin
        if (empty_after_pop[r])
          row_head[r] <= append_head;
        row_tail[r] <= append_tail;
      end
      if (pending && pending_row == 2'(r))
        row_head[r] <= next_entry[pending_entry];
    end
    pending_row <= pop_row;
    pending_entry <= row_head[pop_row];
  end

  // row_ready is a flop for the next cycle, so that the arbiter starts from flops. A row that pops a queue of more
  // than one ray is not ready in the next cycle, which waits for the new head.
  always_ff @(posedge clk) begin
    if (reset)
      row_ready <= '0;
    else
      for (int r = 0; r < ROWS; r++)
        row_ready[r] <= popped[r] ? single[r] & appended[r] : row_listed[r] | appended[r];
  end

  // SLOT LISTS
  always_ff @(posedge clk) begin
    if (reset)
      slot_listed <= '0;
    else
      for (int s = 0; s < SLOTS; s++)
        if (to_slot && held_slot == SLOT_W'(s))
          slot_listed[s] <= 1'b1;
        else if (splice_valid && splice_slot == SLOT_W'(s))
          slot_listed[s] <= 1'b0;
  end

  // Every list register is written seldom, so each word has a clock gate in place of a hold mux.
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic               head_clock;
    logic               tail_clock;
    logic [ENTRY_W-1:0] head_word;
    logic [ENTRY_W-1:0] tail_word;

    clock_gate u_head_gate (
      .clk        (clk),
      .enable     (to_slot && held_slot == SLOT_W'(s) && !slot_listed[s]),
      .test_enable(scan_en),
      .gclk       (head_clock)
    );

    clock_gate u_tail_gate (
      .clk        (clk),
      .enable     (to_slot && held_slot == SLOT_W'(s)),
      .test_enable(scan_en),
      .gclk       (tail_clock)
    );

    always_ff @(posedge head_clock)
      head_word <= held_entry;

    always_ff @(posedge tail_clock)
      tail_word <= held_entry;

    assign slot_head[s] = head_word;
    assign slot_tail[s] = tail_word;
  end

  // NEXT POINTERS
  always_comb begin
    next_write = 1'b0;
    next_write_entry = slot_tail[held_slot];
    next_write_value = held_entry;
    if (to_slot) begin
      next_write = slot_listed[held_slot];
    end else if (append) begin
      next_write = ~empty_after_pop[append_row];
      next_write_entry = row_tail[append_row];
      next_write_value = append_head;
    end
  end

  // The write lands a cycle late, so that the list decision of this cycle only reaches three flops and the decode
  // to the 256 clock gates starts from them. Nothing reads the entry in that cycle: an entry's next pointer is
  // written while the entry is a list's tail, and it is read in the cycle after the entry leaves the head of a ready
  // queue with more rays behind it, which is a cycle after that write at the earliest.
  always_ff @(posedge clk) begin
    if (reset)
      next_store <= 1'b0;
    else
      next_store <= next_write;
    next_store_entry <= next_write_entry;
    next_store_value <= next_write_value;
  end

  for (genvar e = 0; e < RAY_ENTRIES; e++) begin : g_next
    logic               next_clock;
    logic [ENTRY_W-1:0] next_word;

    clock_gate u_next_gate (
      .clk        (clk),
      .enable     (next_store && next_store_entry == ENTRY_W'(e)),
      .test_enable(scan_en),
      .gclk       (next_clock)
    );

    always_ff @(posedge next_clock)
      next_word <= next_store_value;

    assign next_entry[e] = next_word;
  end

`ifndef SYNTHESIS
  no_pop_of_empty_row: assert property (@(posedge clk) disable iff (reset !== 1'b0) pop_valid |-> row_listed[pop_row]);
  ready_rows_listed: assert property (@(posedge clk) disable iff (reset !== 1'b0)
                                      row_ready == (row_listed & ~({ROWS{pending}} & (ROWS'(1) << pending_row))));
  next_read_after_write: assert property (@(posedge clk) disable iff (reset !== 1'b0)
                                          pending && next_store |-> next_store_entry != pending_entry);
`endif

endmodule
