// Request register, ray-store entry allocation and the short queue of requests ahead of the leaf directory.
module req_intake
  import isect_pkg::*;
(
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,
  input  logic               port_open,        // rst_n and the reset pipeline released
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

  typedef struct packed {
    logic [LEAF_W-1:0]  leaf;
    logic [TAG_W-1:0]   tag;
    logic [ENTRY_W-1:0] entry;
  } lookup_t;

  logic                     ready;
  logic                     accept;
  logic                     request_valid;
  request_t                 request;
  logic [ENTRY_W-1:0]       request_entry;
  logic                     drain;
  logic                     request_clock;

  logic [RAY_ENTRIES-1:0]   free_map;
  logic                     candidate_valid;
  logic [ENTRY_W-1:0]       candidate;
  logic                     take;
  logic                     first_found;
  logic [RAY_ENTRIES-1:0]   first_free;          // one-hot, lowest free entry
  logic [ENTRY_W-1:0]       first_entry;

  lookup_t                  queue [QUEUE_DEPTH];
  logic [1:0]               queue_count;
  logic [1:0]               queue_write;
  logic [1:0]               queue_read;
  logic                     queue_pop;

  logic                     request_valid_next;
  logic                     candidate_valid_next;
  logic [2:0]               queue_bound_next;

  // REQUEST PORT
  assign req_ready = port_open & ready;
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
  // The candidate entry is taken out of the free map a cycle ahead, so the port's accept only decides whether a
  // new candidate is drawn.
  assign take = accept | ~candidate_valid;

  always_comb begin
    first_found = 1'b0;
    for (int i = 0; i < RAY_ENTRIES; i++) begin
      first_free[i] = free_map[i] & ~first_found;
      first_found = first_found | free_map[i];
    end
    first_entry = '0;
    for (int i = 0; i < RAY_ENTRIES; i++)
      if (first_free[i])
        first_entry = first_entry | ENTRY_W'(i);
  end

  assign candidate_valid_next = take ? first_found : candidate_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      free_map <= '1;
      candidate_valid <= 1'b0;
    end else begin
      for (int i = 0; i < RAY_ENTRIES; i++)
        if (take && first_free[i])
          free_map[i] <= 1'b0;
        else if (entry_release && entry_released == ENTRY_W'(i))
          free_map[i] <= 1'b1;
      candidate_valid <= candidate_valid_next;
    end
  end

  always_ff @(posedge clk)
    if (take)
      candidate <= first_entry;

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

  always_ff @(posedge clk)
    if (drain)
      queue[queue_write] <= '{leaf: request.leaf, tag: request.tag, entry: request_entry};

  assign lookup_valid = queue_count != '0;
  assign lookup_leaf = queue[queue_read].leaf;
  assign lookup_tag = queue[queue_read].tag;
  assign lookup_entry = queue[queue_read].entry;

  // READY
  // The ready for the next cycle assumes that the queue does not move, and that the request register drains only
  // where no dispatch read is scheduled, so an accepted request always finds room.
  assign queue_bound_next = 3'(queue_count) + 3'(drain);

  always_ff @(posedge clk) begin
    if (reset)
      ready <= 1'b0;
    else
      ready <= ctrl_enable & candidate_valid_next
               & (~request_valid_next | (~store_read_next & (queue_bound_next < 3'(QUEUE_DEPTH))));
  end

  always_ff @(posedge clk) begin
    if (reset)
      ray_accepted <= 1'b0;
    else
      ray_accepted <= accept;
  end

`ifndef SYNTHESIS
  accept_finds_entry: assert property (@(posedge clk) accept |-> candidate_valid && !free_map[candidate]);
  accept_finds_room: assert property (@(posedge clk) disable iff (reset !== 1'b0) request_valid && ready |-> drain);
`endif

endmodule
