// Leaf directory: the 32 leaf slots, the slot lookup of every ray, the L1 fetches and the leaf-buffer fills.
module leaf_dir
  import isect_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         scan_en,
  input  logic                         ports_opening,
  input  logic                         leaf_invalidate,

  // LOOKUP
  input  logic                         lookup_valid,
  output logic                         lookup_ready,
  input  logic [LEAF_W-1:0]            lookup_leaf,
  input  logic [TAG_W-1:0]             lookup_tag,
  input  logic [ENTRY_W-1:0]           lookup_entry,

  // LINK
  output logic                         link_valid,
  input  logic                         link_ready,
  output logic [ENTRY_W-1:0]           link_entry,
  output logic [TAG_W-1:0]             link_tag,
  output logic [SLOT_W-1:0]            link_slot,

  // SLOTS
  output logic [SLOTS-1:0]             slot_resident,
  output logic [SLOTS-1:0][LEAF_W-1:0] slot_leaf,
  output logic                         splice_valid,     // the slot's last beat was written
  output logic [SLOT_W-1:0]            splice_slot,
  input  logic                         release_valid,
  input  logic [SLOT_W-1:0]            release_slot,
  input  logic                         pop_valid,
  input  logic [1:0]                   pop_row,

  // L1 PORTS
  output logic                         l1_req_valid,
  input  logic                         l1_req_ready,
  output logic [LEAF_W-1:0]            l1_req_leaf,
  input  logic                         l1_rsp_valid,
  output logic                         l1_rsp_ready,
  input  logic [PRIM_W-1:0]            l1_rsp_data,

  // LEAF BUFFERS
  input  logic [ROWS-1:0]              leaf_read_now,
  input  logic [ROWS-1:0]              leaf_read_next,
  output logic [ROWS-1:0]              fill_write,
  output logic [5:0]                   fill_address,
  output logic [PRIM_W-1:0]            fill_data,

  // EVENTS
  output logic                         leaf_fetched,
  output logic                         copy_fetched,
  output logic                         stray_beat,
  output logic                         fetch_idle
);

  localparam int RECORD_W = 226;                 // kind and geometry, bits 255:226 are dropped
  localparam int FETCH_W = SLOT_W + 1;           // fetch queue pointers, one bit over the index

  // SLOT STATE
  // A slot is free, filling or resident, and separately stale. Tags are meaningful only while it is not free.
  logic [SLOTS-1:0]             filling;
  logic [SLOTS-1:0]             resident;
  logic [SLOTS-1:0]             stale;
  logic [SLOTS-1:0][LEAF_W-1:0] tag;
  logic [SLOTS-1:0][8:0]        count;           // rays linked and not yet completed
  logic [ROWS-1:0][8:0]         waiting;         // rays linked to the row and not yet started

  // LOOKUP STAGE
  logic                         lookup_hold;
  logic [LEAF_W-1:0]            lookup_hold_leaf;
  logic [TAG_W-1:0]             lookup_hold_tag;
  logic [ENTRY_W-1:0]           lookup_hold_entry;
  logic [SLOTS-1:0]             lookup_match;    // tag compare from the cycle before
  logic                         lookup_same;     // same leaf as the lookup before
  logic [SLOTS-1:0]             allocated_last;

  // DECISION
  logic [SLOTS-1:0]             released;
  logic [SLOTS-1:0]             drained;         // count is zero once this cycle's release is applied
  logic [SLOTS-1:0]             match;
  logic [SLOTS-1:0]             free_slot;
  logic [SLOTS-1:0]             reusable;
  logic [SLOTS-1:0]             spare_pick;      // per row, the slot a miss would take
  logic [ROWS-1:0]              holder;
  logic [ROWS-1:0]              spare;
  logic [ROWS-1:0]              crowded;
  logic                         hit;
  logic                         copy;
  logic                         allocate;
  logic [ROWS-1:0]              candidates;
  logic [ROWS-1:0]              row_pick;
  logic [SLOTS-1:0]             chosen;
  logic [SLOT_W-1:0]            chosen_slot;
  logic                         found;
  logic                         done;

  // FETCH QUEUE AND L1 REQUEST
  logic [SLOTS-1:0][SLOT_W-1:0] fetch_slot;
  logic [SLOTS-1:0]             fetch_copy;
  logic [FETCH_W-1:0]           fetch_tail;      // next to allocate
  logic [FETCH_W-1:0]           fetch_send;      // next to request
  logic [FETCH_W-1:0]           fetch_head;      // oldest requested, receiving beats
  logic [FETCH_W-1:0]           fetch_send_next;
  logic [SLOT_W-1:0]            send_slot;       // slot at fetch_send
  logic                         send_copy;
  logic                         queued_valid;    // next request, read from the queue
  logic [LEAF_W-1:0]            queued_leaf;
  logic                         queued_copy;
  logic                         queued_load;
  logic                         queued_clock;
  logic                         request_valid;
  logic                         request_valid_next;
  logic [LEAF_W-1:0]            request_leaf;
  logic                         request_copy;
  logic                         request_sent;
  logic                         request_load;
  logic                         request_clock;
  logic [3:0]                   outstanding;     // requests sent whose eighth beat has not arrived

  // BEATS
  logic                         capture;
  logic                         capture_stray;
  logic [SLOT_W-1:0]            capture_slot;
  logic [2:0]                   capture_beat;
  logic                         capture_last;
  logic                         response_done;
  logic                         ready_after_capture;
  logic                         ready_after_none;
  logic                         beat_valid;
  logic                         beat_stray;
  logic [SLOT_W-1:0]            beat_slot;
  logic [2:0]                   beat_index;
  logic [RECORD_W-1:0]          beat_data;
  logic                         beat_clock;
  logic                         beat_taken;
  logic [ROWS-1:0][8:0]         waiting_up;
  logic [ROWS-1:0][8:0]         waiting_down;
  logic [SLOTS-1:0][8:0]        count_kept;      // after this cycle's release
  logic [SLOTS-1:0][8:0]        count_up;
  logic                         slot_clock;
  logic                         lookup_clock;

  assign slot_resident = resident;
  assign slot_leaf = tag;

  // LOOKUP STAGE
  // The tags are compared a cycle ahead. Only the slot that the lookup before allocated can have changed its tag
  // since, and for that one the compare of the two leaves stands in.
  assign lookup_ready = ~lookup_hold | done;

  always_ff @(posedge clk) begin
    if (reset)
      lookup_hold <= 1'b0;
    else if (lookup_ready)
      lookup_hold <= lookup_valid;
  end

  // A lookup that waits keeps the corrected compare, since its tag was written while it waited.
  clock_gate u_lookup_gate (
    .clk        (clk),
    .enable     (lookup_valid || lookup_hold),
    .test_enable(scan_en),
    .gclk       (lookup_clock)
  );

  always_ff @(posedge lookup_clock)
    if (lookup_ready) begin
      lookup_hold_leaf <= lookup_leaf;
      lookup_hold_tag <= lookup_tag;
      lookup_hold_entry <= lookup_entry;
      lookup_same <= lookup_leaf == lookup_hold_leaf;
      for (int s = 0; s < SLOTS; s++)
        lookup_match[s] <= tag[s] == lookup_leaf;
    end else begin
      for (int s = 0; s < SLOTS; s++)
        if (allocated_last[s])
          lookup_match[s] <= lookup_same;
    end

  // DECISION
  // Releases and the fill completion of this cycle are applied before the match, the allocation and the count
  // increment, which all take effect at the same edge.
  function automatic logic [ROWS-1:0] fewest_waiting(logic [ROWS-1:0] rows, logic [ROWS-1:0][8:0] counts);
    logic [ROWS-1:0] pick;
    for (int i = 0; i < ROWS; i++) begin
      pick[i] = rows[i];
      for (int j = 0; j < ROWS; j++)
        if (j < i)
          pick[i] = pick[i] & (~rows[j] | (counts[i] < counts[j]));
        else if (j > i)
          pick[i] = pick[i] & (~rows[j] | (counts[i] <= counts[j]));
    end
    return pick;
  endfunction

  function automatic logic [SLOTS_PER_ROW-1:0] lowest(logic [SLOTS_PER_ROW-1:0] bits);
    logic [SLOTS_PER_ROW-1:0] pick;
    logic taken;
    pick = '0;
    taken = 1'b0;
    for (int i = 0; i < SLOTS_PER_ROW; i++) begin
      pick[i] = bits[i] & ~taken;
      taken = taken | bits[i];
    end
    return pick;
  endfunction

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      released[s] = release_valid && release_slot == SLOT_W'(s);
      drained[s] = released[s] ? count[s] == 9'd1 : count[s] == 9'd0;
      match[s] = (allocated_last[s] ? lookup_same : lookup_match[s])
                 & (filling[s] | resident[s]) & ~stale[s] & ~leaf_invalidate;
      free_slot[s] = ~filling[s] & ~resident[s];
      reusable[s] = resident[s] & drained[s];
    end

    for (int r = 0; r < ROWS; r++) begin
      holder[r] = |match[r * SLOTS_PER_ROW +: SLOTS_PER_ROW];
      spare[r] = |(free_slot[r * SLOTS_PER_ROW +: SLOTS_PER_ROW] | reusable[r * SLOTS_PER_ROW +: SLOTS_PER_ROW]);
      crowded[r] = waiting[r] > 9'(COPY_THRESHOLD);
      if (|free_slot[r * SLOTS_PER_ROW +: SLOTS_PER_ROW])
        spare_pick[r * SLOTS_PER_ROW +: SLOTS_PER_ROW] = lowest(free_slot[r * SLOTS_PER_ROW +: SLOTS_PER_ROW]);
      else
        spare_pick[r * SLOTS_PER_ROW +: SLOTS_PER_ROW] = lowest(reusable[r * SLOTS_PER_ROW +: SLOTS_PER_ROW]);
    end

    hit = |holder;
    copy = hit & (&(crowded | ~holder)) & (|(spare & ~holder));
    allocate = ~hit | copy;
    if (!hit)
      candidates = spare;
    else if (copy)
      candidates = spare & ~holder;
    else
      candidates = holder;
    found = |candidates;
    row_pick = fewest_waiting(candidates, waiting);

    for (int s = 0; s < SLOTS; s++)
      chosen[s] = row_pick[s / SLOTS_PER_ROW] & (allocate ? spare_pick[s] : match[s]);

    chosen_slot = '0;
    for (int s = 0; s < SLOTS; s++)
      if (chosen[s])
        chosen_slot = chosen_slot | SLOT_W'(s);
  end

  assign link_valid = lookup_hold & found;
  assign link_entry = lookup_hold_entry;
  assign link_tag = lookup_hold_tag;
  assign link_slot = chosen_slot;
  assign done = link_valid & link_ready;

  // SLOT UPDATE
  // The counts are formed both ways from flops, and the decision only selects one.
  for (genvar s = 0; s < SLOTS; s++) begin : g_count
    assign count_kept[s] = count[s] - 9'(released[s]);
    assign count_up[s] = count[s] + 9'(!released[s]);
  end

  for (genvar r = 0; r < ROWS; r++) begin : g_waiting
    assign waiting_down[r] = waiting[r] - 9'(pop_valid && pop_row == 2'(r));
    assign waiting_up[r] = waiting[r] + 9'(!(pop_valid && pop_row == 2'(r)));
  end

  // Slot state moves only with a decision, a release, a splice or an invalidate, or while a stale slot is still
  // resident, so it is clocked through a gate that any of these opens.
  clock_gate u_slot_gate (
    .clk        (clk),
    .enable     (reset || lookup_hold || release_valid || splice_valid || leaf_invalidate || |(resident & stale)),
    .test_enable(scan_en),
    .gclk       (slot_clock)
  );

  always_ff @(posedge slot_clock) begin
    if (reset) begin
      filling <= '0;
      resident <= '0;
      stale <= '0;
      count <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (done && chosen[s] && allocate) begin
          filling[s] <= 1'b1;
          resident[s] <= 1'b0;
          stale[s] <= 1'b0;
          count[s] <= 9'd1;
        end else begin
          count[s] <= (done && chosen[s]) ? count_up[s] : count_kept[s];
          if (leaf_invalidate)
            stale[s] <= 1'b1;
          if (splice_valid && splice_slot == SLOT_W'(s)) begin
            filling[s] <= 1'b0;
            resident[s] <= 1'b1;
          end else if (resident[s] && (stale[s] || leaf_invalidate) && drained[s] && !(done && chosen[s])) begin
            resident[s] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      waiting <= '0;
      allocated_last <= '0;
    end else begin
      for (int r = 0; r < ROWS; r++)
        if (done && row_pick[r])
          waiting[r] <= waiting_up[r];
        else
          waiting[r] <= waiting_down[r];

      allocated_last <= (done && allocate) ? chosen : '0;
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_tag
    logic              tag_clock;
    logic [LEAF_W-1:0] tag_word;

    clock_gate u_tag_gate (
      .clk        (clk),
      .enable     (done && chosen[s] && allocate),
      .test_enable(scan_en),
      .gclk       (tag_clock)
    );

    always_ff @(posedge tag_clock)
      tag_word <= lookup_hold_leaf;

    assign tag[s] = tag_word;
  end

  // FETCH QUEUE
  // Slots enter in allocation order, which is also the order of the L1 requests and of their responses. An entry's
  // gate opens with any decision while the tail points at it, which keeps the decision off the gate's enable.
  for (genvar k = 0; k < SLOTS; k++) begin : g_fetch
    logic              fetch_clock;
    logic [SLOT_W-1:0] slot_word;
    logic              copy_word;

    clock_gate u_fetch_gate (
      .clk        (clk),
      .enable     (lookup_hold && fetch_tail[SLOT_W-1:0] == SLOT_W'(k)),
      .test_enable(scan_en),
      .gclk       (fetch_clock)
    );

    always_ff @(posedge fetch_clock)
      if (done && allocate) begin
        slot_word <= chosen_slot;
        copy_word <= copy;
      end

    assign fetch_slot[k] = slot_word;
    assign fetch_copy[k] = copy_word;
  end

  // L1 REQUEST
  // The next request is read from the queue into a register of its own, so that the request register, which
  // drives the port, loads from one register and can stand by the port. It loads only while it is empty, so nothing
  // lies behind l1_req_ready but its own valid. That leaves a cycle between requests, well inside the eight beats
  // of each response.
  assign request_sent = l1_req_valid & l1_req_ready;
  assign request_load = ~request_valid & queued_valid & (outstanding < 4'(L1_OUTSTANDING));
  assign queued_load = (fetch_send != fetch_tail) & (~queued_valid | request_load);
  assign request_valid_next = request_valid ? ~request_sent : request_load;

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_tail <= '0;
      fetch_send <= '0;
      queued_valid <= 1'b0;
      request_valid <= 1'b0;
      outstanding <= '0;
    end else begin
      if (done && allocate)
        fetch_tail <= fetch_tail + 1'b1;
      if (queued_load)
        fetch_send <= fetch_send + 1'b1;
      queued_valid <= queued_load | (queued_valid & ~request_load);
      request_valid <= request_valid_next;
      case ({request_sent, response_done})
        2'b10: outstanding <= outstanding + 4'd1;
        2'b01: outstanding <= outstanding - 4'd1;
        default: outstanding <= outstanding;
      endcase
    end
  end

  always_ff @(posedge clk)
    l1_req_valid <= ports_opening & ~reset & request_valid_next;

  // The slot at the send pointer is kept in a register, so that the next request reads the tags through one
  // multiplexer. It follows the pointer, and takes the decision's slot when that is written at the pointer.
  assign fetch_send_next = fetch_send + FETCH_W'(queued_load);

  always_ff @(posedge clk)
    if (done && allocate && fetch_send_next == fetch_tail) begin
      send_slot <= chosen_slot;
      send_copy <= copy;
    end else if (queued_load) begin
      send_slot <= fetch_slot[fetch_send_next[SLOT_W-1:0]];
      send_copy <= fetch_copy[fetch_send_next[SLOT_W-1:0]];
    end

  clock_gate u_queued_gate (
    .clk        (clk),
    .enable     (queued_load),
    .test_enable(scan_en),
    .gclk       (queued_clock)
  );

  clock_gate u_request_gate (
    .clk        (clk),
    .enable     (request_load),
    .test_enable(scan_en),
    .gclk       (request_clock)
  );

  always_ff @(posedge queued_clock) begin
    queued_leaf <= tag[send_slot];
    queued_copy <= send_copy;
  end

  always_ff @(posedge request_clock) begin
    request_leaf <= queued_leaf;
    request_copy <= queued_copy;
  end

  assign l1_req_leaf = request_leaf;

  // BEAT CAPTURE
  // A beat with no request outstanding is taken and dropped. The register ahead of the leaf buffers holds one beat;
  // the ready for the next cycle is high only if that beat will be written then, which the dispatch schedule of
  // the beat's row tells a cycle ahead. The ready is formed from flops for both outcomes of this cycle's capture,
  // which only selects between them, and the ready flop takes the port release itself.
  assign capture = l1_rsp_valid & l1_rsp_ready;
  assign capture_stray = outstanding == '0;
  assign capture_slot = fetch_slot[fetch_head[SLOT_W-1:0]];
  assign capture_last = ~capture_stray & (capture_beat == 3'd7);
  assign response_done = capture & capture_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_head <= '0;
      capture_beat <= '0;
    end else begin
      if (capture && !capture_stray)
        capture_beat <= capture_beat + 3'd1;
      if (response_done)
        fetch_head <= fetch_head + 1'b1;
    end
  end

  // FILL WRITE
  assign beat_taken = beat_valid & (beat_stray | ~leaf_read_now[beat_slot[SLOT_W-1 -: 2]]);
  assign ready_after_capture = capture_stray | ~leaf_read_next[capture_slot[SLOT_W-1 -: 2]];
  assign ready_after_none = ~beat_valid | beat_taken | beat_stray | ~leaf_read_next[beat_slot[SLOT_W-1 -: 2]];

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
      splice_valid <= 1'b0;
    end else begin
      beat_valid <= capture | (beat_valid & ~beat_taken);
      splice_valid <= beat_taken & ~beat_stray & (beat_index == 3'd7);
    end
  end

  always_ff @(posedge clk)
    l1_rsp_ready <= ports_opening & ~reset & (capture ? ready_after_capture : ready_after_none);

  always_ff @(posedge clk)
    splice_slot <= beat_slot;

  clock_gate u_beat_gate (
    .clk        (clk),
    .enable     (capture),
    .test_enable(scan_en),
    .gclk       (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    beat_stray <= capture_stray;
    beat_slot <= capture_slot;
    beat_index <= capture_beat;
    beat_data <= l1_rsp_data[RECORD_W-1:0];
  end

  for (genvar r = 0; r < ROWS; r++) begin : g_fill
    assign fill_write[r] = beat_valid & ~beat_stray & (beat_slot[SLOT_W-1 -: 2] == 2'(r)) & ~leaf_read_now[r];
  end

  assign fill_address = {beat_slot[2:0], beat_index};
  assign fill_data = {{(PRIM_W - RECORD_W){1'b0}}, beat_data};

  // EVENTS
  always_ff @(posedge clk) begin
    if (reset) begin
      leaf_fetched <= 1'b0;
      copy_fetched <= 1'b0;
      stray_beat <= 1'b0;
      fetch_idle <= 1'b1;
    end else begin
      leaf_fetched <= request_sent;
      copy_fetched <= request_sent & request_copy;
      stray_beat <= capture & capture_stray;
      fetch_idle <= (fetch_tail == fetch_head) & ~beat_valid & ~splice_valid;
    end
  end

`ifndef SYNTHESIS
  // CHECKS
  function automatic logic leaf_held_twice();
    logic twice;
    twice = 1'b0;
    for (int r = 0; r < ROWS; r++)
      for (int i = 0; i < SLOTS_PER_ROW; i++)
        for (int j = i + 1; j < SLOTS_PER_ROW; j++) begin
          automatic int a = r * SLOTS_PER_ROW + i;
          automatic int b = r * SLOTS_PER_ROW + j;
          if ((filling[a] || resident[a]) && !stale[a] && (filling[b] || resident[b]) && !stale[b]
              && tag[a] == tag[b])
            twice = 1'b1;
        end
    return twice;
  endfunction

  one_slot_per_leaf_in_row: assert property (@(posedge clk) disable iff (reset !== 1'b0) !leaf_held_twice());
  filling_or_resident: assert property (@(posedge clk) disable iff (reset !== 1'b0) (filling & resident) == '0);
  one_beat_held: assert property (@(posedge clk) disable iff (reset !== 1'b0) capture |-> !(beat_valid && !beat_taken));
  no_release_of_empty_slot: assert property (@(posedge clk) disable iff (reset !== 1'b0)
                                             (released & ~(filling | resident)) == '0);
  logic [SLOTS-1:0] count_empty;

  for (genvar s = 0; s < SLOTS; s++) begin : g_count_empty
    assign count_empty[s] = count[s] == '0;
  end

  no_count_below_zero: assert property (@(posedge clk) disable iff (reset !== 1'b0) (released & count_empty) == '0);
  // The choice is read only while a lookup is held. After a decision with no lookup behind it, the lookup stage's
  // gate stays shut and its compare goes stale, so chosen may show several slots then.
  one_slot_chosen: assert property (@(posedge clk) disable iff (reset !== 1'b0) link_valid |-> $onehot(chosen));
  send_slot_follows: assert property (@(posedge clk) disable iff (reset !== 1'b0)
                                     queued_load |-> send_slot == fetch_slot[fetch_send[SLOT_W-1:0]]
                                                     && send_copy == fetch_copy[fetch_send[SLOT_W-1:0]]);
  outstanding_limit: assert property (@(posedge clk) disable iff (reset !== 1'b0) outstanding <= 4'(L1_OUTSTANDING));
`endif

endmodule
