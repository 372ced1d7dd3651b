// Request register, ray-store entry allocation and the short queue of requests ahead of the leaf directory.
module req_intake
  import isect_pkg::*;
(
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,
  input  logic               ports_opening,    // the ports are released in the next cycle
  input  logic               ctrl_enable,

  // REQUEST PORT
  input  logic               req_valid,
  output logic               req_ready,
  input  logic [REQ_W-1:0]   req_data,

  // RAY STORE
  input  logic               store_read_now,   // dispatch read in this cycle
  input  logic               store_read_next,  // dispatch read in the next cycle
  output logic               ray_write,
  output logic [ENTRY_W-1:0] ray_entry,
  output logic [255:0]       ray_data,
  input  logic               entry_release,
  input  logic [ENTRY_W-1:0] entry_released,

  // LOOKUP
  output logic               lookup_valid,
  input  logic               lookup_ready,
  output logic [LEAF_W-1:0]  lookup_leaf,
  output logic [TAG_W-1:0]   lookup_tag,
  output logic [ENTRY_W-1:0] lookup_entry,

  output logic               ray_accepted      // event, one cycle
);

  localparam int QUEUE_DEPTH = 3;
  localparam int MAP_GROUPS = 16;
  localparam int MAP_GROUP_W = RAY_ENTRIES / MAP_GROUPS;
  localparam int MAP_INDEX_W = $clog2(MAP_GROUPS);

  typedef struct packed {
    logic [LEAF_W-1:0]  leaf;
    logic [TAG_W-1:0]   tag;
    logic [ENTRY_W-1:0] entry;
  } lookup_t;

  logic                     accept;
  logic                     request_valid;
  request_t                 request;
  logic [ENTRY_W-1:0]       request_entry;
  logic                     drain;
  logic                     request_clock;

  logic [RAY_ENTRIES-1:0]   free_map;
  logic                     candidate_valid;     // entry for the next accept
  logic [ENTRY_W-1:0]       candidate;
  logic                     reserve_valid;       // entry drawn behind the candidate
  logic [ENTRY_W-1:0]       reserve;
  logic                     draw;
  logic                     first_found;
  logic [ENTRY_W-1:0]       first_entry;         // lowest free entry

  lookup_t                  queue [QUEUE_DEPTH];
  logic [1:0]               queue_count;
  logic [1:0]               queue_write;
  logic [1:0]               queue_read;
  logic                     queue_pop;

  logic                     request_valid_next;
  logic                     candidate_valid_next;
  logic                     reserve_valid_next;
  logic [2:0]               queue_bound_next;

  // REQUEST PORT
  assign accept = req_valid & req_ready;

  always_ff @(posedge clk) begin
    if (reset)
      request_valid <= 1'b0;
    else
      request_valid <= request_valid_next;
  end

  clock_gate u_request_gate (
    .clk        (clk),
    .enable     (accept),
    .test_enable(scan_en),
    .gclk       (request_clock)
  );

  always_ff @(posedge request_clock) begin
    request <= request_t'(req_data);
    request_entry <= candidate;
  end

  // The ray half goes to the store in the first cycle without a dispatch read, together with the move of the
  // request's label into the queue.
  assign drain = request_valid & ~store_read_now & (queue_count < 2'(QUEUE_DEPTH));
  assign request_valid_next = accept | (request_valid & ~drain);

  assign ray_write = drain;
  assign ray_entry = request_entry;
  assign ray_data = request[255:0];

  // FREE LIST
  // Two entries are drawn ahead of the port: the candidate, which the next accept takes, and a reserve behind it.
  // The search of the free map depends on registers alone, and an accept only moves the reserve or the search
  // result into the candidate.
  function automatic logic [ENTRY_W:0] lowest_free(logic [RAY_ENTRIES-1:0] map);
    logic [RAY_ENTRIES-1:0]              found;
    logic [RAY_ENTRIES-1:0][ENTRY_W-1:0] index;
    found = map;
    index = '0;
    for (int level = 0; level < ENTRY_W; level++)
      for (int node = 0; node < (RAY_ENTRIES >> (level + 1)); node++) begin
        index[node] = found[2 * node] ? index[2 * node] : (index[2 * node + 1] | ENTRY_W'(1 << level));
        found[node] = found[2 * node] | found[2 * node + 1];
      end
    return {found[0], index[0]};
  endfunction

  assign {first_found, first_entry} = lowest_free(free_map);
  assign draw = first_found & ~(candidate_valid & reserve_valid);

  always_comb begin
    if (accept) begin
      candidate_valid_next = reserve_valid | draw;
      reserve_valid_next = 1'b0;
    end else begin
      candidate_valid_next = candidate_valid | draw;
      reserve_valid_next = reserve_valid | (candidate_valid & draw);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      candidate_valid <= 1'b0;
      reserve_valid <= 1'b0;
    end else begin
      candidate_valid <= candidate_valid_next;
      reserve_valid <= reserve_valid_next;
    end
  end

  // The map is clocked in groups. A group's gate opens for a release into it, and all of them open in any cycle
  // that may draw, since the drawn entry comes out of the search too late for a gate.
  for (genvar g = 0; g < MAP_GROUPS; g++) begin : g_free_map
    logic                   map_clock;
    logic [MAP_GROUP_W-1:0] map_word;

    clock_gate u_map_gate (
      .clk        (clk),
      .enable     (reset || !(candidate_valid && reserve_valid)
                   || (entry_release && entry_released[ENTRY_W-1 -: MAP_INDEX_W] == MAP_INDEX_W'(g))),
      .test_enable(scan_en),
      .gclk       (map_clock)
    );

    always_ff @(posedge map_clock) begin
      if (reset) begin
        map_word <= '1;
      end else begin
        for (int i = 0; i < MAP_GROUP_W; i++)
          if (draw && first_entry == ENTRY_W'(g * MAP_GROUP_W + i))
            map_word[i] <= 1'b0;
          else if (entry_release && entry_released == ENTRY_W'(g * MAP_GROUP_W + i))
            map_word[i] <= 1'b1;
      end
    end

    assign free_map[g * MAP_GROUP_W +: MAP_GROUP_W] = map_word;
  end

  always_ff @(posedge clk) begin
    if (accept || !candidate_valid)
      candidate <= reserve_valid ? reserve : first_entry;
    if (!reserve_valid)
      reserve <= first_entry;
  end

  // LOOKUP QUEUE
  assign queue_pop = lookup_valid & lookup_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_count <= '0;
      queue_write <= '0;
      queue_read <= '0;
    end else begin
      queue_count <= queue_count + 2'(drain) - 2'(queue_pop);
      if (drain)
        queue_write <= (queue_write == 2'(QUEUE_DEPTH - 1)) ? '0 : queue_write + 2'd1;
      if (queue_pop)
        queue_read <= (queue_read == 2'(QUEUE_DEPTH - 1)) ? '0 : queue_read + 2'd1;
    end
  end

  for (genvar k = 0; k < QUEUE_DEPTH; k++) begin : g_queue
    logic    queue_clock;
    lookup_t label;

    clock_gate u_queue_gate (
      .clk        (clk),
      .enable     (drain && queue_write == 2'(k)),
      .test_enable(scan_en),
      .gclk       (queue_clock)
    );

    always_ff @(posedge queue_clock)
      label <= '{leaf: request.leaf, tag: request.tag, entry: request_entry};

    assign queue[k] = label;
  end

  assign lookup_valid = queue_count != '0;
  assign lookup_leaf = queue[queue_read].leaf;
  assign lookup_tag = queue[queue_read].tag;
  assign lookup_entry = queue[queue_read].entry;

  // READY
  // The ready for the next cycle assumes that the queue does not move, and that the request register drains only
  // where no dispatch read is scheduled, so an accepted request always finds room. The ready flop takes the port
  // release itself, so that nothing but its own wire lies between it and the port.
  assign queue_bound_next = 3'(queue_count) + 3'(drain);

  always_ff @(posedge clk)
    req_ready <= ports_opening & ~reset & ctrl_enable & candidate_valid_next
                 & (~request_valid_next | (~store_read_next & (queue_bound_next < 3'(QUEUE_DEPTH))));

  always_ff @(posedge clk) begin
    if (reset)
      ray_accepted <= 1'b0;
    else
      ray_accepted <= accept;
  end

`ifndef SYNTHESIS
  accept_finds_entry: assert property (@(posedge clk) accept |-> candidate_valid && !free_map[candidate]);
  accept_finds_room: assert property (@(posedge clk) disable iff (reset !== 1'b0) request_valid && req_ready |-> drain);
  reserve_behind_candidate: assert property (@(posedge clk) disable iff (reset !== 1'b0)
                                             reserve_valid |-> candidate_valid);
`endif

endmodule
