`timescale 1ns/1ps

module isect_array_tb;
  import isect_pkg::*;

`include "case_counts.svh"

  // CASE SETS
  // The divisor set is the bench's own, written by tb/divisor_cases.py from the model.
  localparam int ARRAY_DIVISORS_LEAVES = 8;
  localparam int ARRAY_DIVISORS_RAYS = 512;
  localparam int SETS = 7;
  localparam int SET_RANDOM = 0;
  localparam int SET_SUSTAINED = 1;
  localparam int SET_SINGLE_LEAF = 2;
  localparam int SET_COLUMNS = 3;
  localparam int SET_ALTERNATING = 4;
  localparam int SET_SPECIAL = 5;
  localparam int SET_DIVISORS = 6;
  localparam int TOTAL_RAYS = ARRAY_RANDOM_RAYS + ARRAY_SUSTAINED_RAYS + ARRAY_SINGLE_LEAF_RAYS
                            + ARRAY_COLUMNS_RAYS + ARRAY_ALTERNATING_RAYS + ARRAY_SPECIAL_RAYS + ARRAY_DIVISORS_RAYS;
  localparam int TOTAL_LEAVES = ARRAY_RANDOM_LEAVES + ARRAY_SUSTAINED_LEAVES + ARRAY_SINGLE_LEAF_LEAVES
                              + ARRAY_COLUMNS_LEAVES + ARRAY_ALTERNATING_LEAVES + ARRAY_SPECIAL_LEAVES
                              + ARRAY_DIVISORS_LEAVES;

  // REGISTERS
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_LANES = 12'h004;
  localparam logic [11:0] REG_CTRL = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_RAYS_IN = 12'h010;
  localparam logic [11:0] REG_HITS_OUT = 12'h014;
  localparam logic [11:0] REG_LEAF_FETCHES = 12'h018;
  localparam logic [11:0] REG_COPY_FETCHES = 12'h01C;
  localparam logic [11:0] REG_ROW_PAIRS = 12'h020;
  localparam logic [31:0] ID_VALUE = 32'h4953_4131;

  // RESET LENGTHS AND BOUNDS
  localparam int CORE_RESET_MIN = 4;            // core cycles
  localparam int AXI_RESET_MIN = 2;             // clk_axi cycles
  localparam int CORE_RESET_OPEN = 8;           // edges after release until the ports may open
  localparam int LATENCY_LIMIT = 120;
  localparam int LATENCY_BUDGET = 30 + TILE_LATENCY;    // intake, dispatch, stream and hit return with the tile
  localparam int AXI_TIMEOUT = 64;              // clk_axi cycles

  // PORTS
  logic clk = 1'b0;
  logic clk_div_phase = 1'b0;
  logic rst_n = 1'b0;
  logic aresetn = 1'b0;
  logic req_valid = 1'b0;
  logic req_ready;
  logic [REQ_W-1:0] req_data = '0;
  logic hit_valid;
  logic hit_ready = 1'b0;
  logic [HIT_W-1:0] hit_data;
  logic l1_req_valid;
  logic l1_req_ready = 1'b0;
  logic [LEAF_W-1:0] l1_req_leaf;
  logic l1_rsp_valid = 1'b0;
  logic l1_rsp_ready;
  logic [PRIM_W-1:0] l1_rsp_data = '0;
  logic axi_awvalid = 1'b0;
  logic axi_awready;
  logic [AXI_ADDR_W-1:0] axi_awaddr = '0;
  logic axi_wvalid = 1'b0;
  logic axi_wready;
  logic [AXI_DATA_W-1:0] axi_wdata = '0;
  logic [3:0] axi_wstrb = '0;
  logic axi_bvalid;
  logic axi_bready = 1'b0;
  logic [1:0] axi_bresp;
  logic axi_arvalid = 1'b0;
  logic axi_arready;
  logic [AXI_ADDR_W-1:0] axi_araddr = '0;
  logic axi_rvalid;
  logic axi_rready = 1'b0;
  logic [AXI_DATA_W-1:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_PORTS-1:0] scan_in = '0;
  logic [SCAN_PORTS-1:0] scan_out;

  isect_array dut (
    .clk(clk),
    .clk_div_phase(clk_div_phase),
    .rst_n(rst_n),
    .aresetn(aresetn),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_data(req_data),
    .hit_valid(hit_valid),
    .hit_ready(hit_ready),
    .hit_data(hit_data),
    .l1_req_valid(l1_req_valid),
    .l1_req_ready(l1_req_ready),
    .l1_req_leaf(l1_req_leaf),
    .l1_rsp_valid(l1_rsp_valid),
    .l1_rsp_ready(l1_rsp_ready),
    .l1_rsp_data(l1_rsp_data),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // ERRORS
  longint cycle = 0;                             // core edges so far
  int errors = 0;
  string test_name = "workload";
  logic verbose = 1'b0;                          // +verbose lists every transfer

  function automatic void fail(input string text);
    errors++;
    if (errors <= 40)
      $display("BENCH ERROR at edge %0d: %s", cycle, text);
  endfunction

  // RANDOM NUMBERS
  logic [31:0] rng_state = 32'h2545_f491;

  function automatic int unsigned random32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int random_below(input int limit);
    return (limit <= 1) ? 0 : int'(random32() % limit);
  endfunction

  function automatic bit chance(input int percent);
    return random_below(100) < percent;
  endfunction

  // CLOCKS
  // The bench makes both clocks: clk_core, and the cluster's 600 MHz clock that clocks the AXI4-Lite master
  // and rises with every even core edge. Drives come a quarter period after an edge and samples at the falling
  // core edge, so nothing races the divided clock inside the design.
  realtime period_ns = 0.833;
  realtime high_ns = 0.416;
  realtime low_ns = 0.417;
  realtime test_ns = 0.104;
  realtime drive_ns = 0.208;
  realtime reset_ns = 0.156;                     // the AXI4-Lite reset changes before the master drives
  longint watchdog_cycles = 40000;
  logic clk_cluster = 1'b0;
  logic axi_strobe = 1'b0;                       // rises where the next cluster edge's values are settled

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = real'(int'(period_ns * 500.0 - 0.5)) / 1000.0;
    low_ns = period_ns - high_ns;
    test_ns = period_ns / 8.0;
    drive_ns = period_ns / 4.0;
    reset_ns = period_ns * 3.0 / 16.0;
    forever begin
      #(low_ns);
      clk = 1'b1;
      cycle = cycle + 1;
      clk_cluster = (cycle % 2 == 0);
      if (cycle > watchdog_cycles) begin
        fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
        finish_bench();
      end
      #(high_ns);
      clk = 1'b0;
      axi_strobe = !clk_cluster;
    end
  end

  task automatic cycles(input int count);
    repeat (count) begin
      @(posedge clk);
      #(test_ns);
    end
  endtask

  task automatic wait_edge(input longint target);
    while (cycle < target)
      cycles(1);
  endtask

  // CASES
  logic [REQ_W-1:0] ray_request [TOTAL_RAYS];
  logic [HIT_W-1:0] ray_hit [TOTAL_RAYS];
  int ray_leaf [TOTAL_RAYS];                     // leaf the ray was aimed at, as an index of leaf_record
  logic [LEAF_W-1:0] leaf_pointer [TOTAL_LEAVES];
  logic [PRIM_W-1:0] leaf_record [TOTAL_LEAVES*PRIMS_PER_LEAF];
  int set_first_ray [SETS];
  int set_rays [SETS];
  int set_first_leaf [SETS];
  int set_leaves [SETS];
  logic [REQ_W-1:0] ray_file [2*TOTAL_RAYS];
  logic [PRIM_W-1:0] leaf_file [9*TOTAL_LEAVES];

  task automatic load_set(input int set, input string folder, input string name, input int rays, input int leaves);
    int first_ray;
    int first_leaf;
    first_ray = (set == 0) ? 0 : set_first_ray[set-1] + set_rays[set-1];
    first_leaf = (set == 0) ? 0 : set_first_leaf[set-1] + set_leaves[set-1];
    set_first_ray[set] = first_ray;
    set_rays[set] = rays;
    set_first_leaf[set] = first_leaf;
    set_leaves[set] = leaves;

    for (int i = 0; i < 2 * rays; i++)
      ray_file[i] = 'x;
    for (int i = 0; i < 9 * leaves; i++)
      leaf_file[i] = 'x;
    $readmemh({folder, "/array_", name, "_leaves.hex"}, leaf_file, 0, 9 * leaves - 1);
    $readmemh({folder, "/array_", name, "_rays.hex"}, ray_file, 0, 2 * rays - 1);

    for (int leaf = 0; leaf < leaves; leaf++) begin
      if ($isunknown(leaf_file[9*leaf+8]))
        fail($sformatf("leaf file of set %s is short", name));
      leaf_pointer[first_leaf+leaf] = leaf_file[9*leaf][LEAF_W-1:0];
      for (int index = 0; index < PRIMS_PER_LEAF; index++)
        leaf_record[(first_leaf+leaf)*PRIMS_PER_LEAF+index] = leaf_file[9*leaf+1+index];
    end
    for (int ray = 0; ray < rays; ray++) begin
      if ($isunknown(ray_file[2*ray+1]) || ray_file[2*ray][287:280] != 8'(ray) || ray_file[2*ray+1][71:64] != 8'(ray))
        fail($sformatf("ray %0d of set %s does not read back from its file", ray, name));
      ray_request[first_ray+ray] = ray_file[2*ray];
      ray_hit[first_ray+ray] = ray_file[2*ray+1][HIT_W-1:0];
      ray_leaf[first_ray+ray] = -1;
      for (int leaf = 0; leaf < leaves; leaf++)
        if (leaf_pointer[first_leaf+leaf] == ray_file[2*ray][279:256])
          ray_leaf[first_ray+ray] = first_leaf + leaf;
      if (ray_leaf[first_ray+ray] < 0)
        fail($sformatf("ray %0d of set %s names a leaf the set lacks", ray, name));
    end
  endtask

  // L1 CONTENTS
  // The L1 maps a leaf pointer to the records of one case leaf. Changing the map stands for new contents of
  // that leaf in memory.
  int l1_content [logic [LEAF_W-1:0]];

  task automatic load_cases();
    load_set(SET_RANDOM, "tests/cases", "random", ARRAY_RANDOM_RAYS, ARRAY_RANDOM_LEAVES);
    load_set(SET_SUSTAINED, "tests/cases", "sustained", ARRAY_SUSTAINED_RAYS, ARRAY_SUSTAINED_LEAVES);
    load_set(SET_SINGLE_LEAF, "tests/cases", "single_leaf", ARRAY_SINGLE_LEAF_RAYS, ARRAY_SINGLE_LEAF_LEAVES);
    load_set(SET_COLUMNS, "tests/cases", "columns", ARRAY_COLUMNS_RAYS, ARRAY_COLUMNS_LEAVES);
    load_set(SET_ALTERNATING, "tests/cases", "alternating", ARRAY_ALTERNATING_RAYS, ARRAY_ALTERNATING_LEAVES);
    load_set(SET_SPECIAL, "tests/cases", "special", ARRAY_SPECIAL_RAYS, ARRAY_SPECIAL_LEAVES);
    load_set(SET_DIVISORS, "tb", "divisors", ARRAY_DIVISORS_RAYS, ARRAY_DIVISORS_LEAVES);
    for (int leaf = 0; leaf < TOTAL_LEAVES; leaf++) begin
      if (l1_content.exists(leaf_pointer[leaf]))
        fail($sformatf("two case sets share leaf pointer %06h", leaf_pointer[leaf]));
      l1_content[leaf_pointer[leaf]] = leaf;
    end
  endtask

  function automatic int set_ray(input int set, input int number);
    return set_first_ray[set] + (number % set_rays[set]);
  endfunction

  function automatic int set_leaf(input int set, input int number);
    return set_first_leaf[set] + number;
  endfunction

  // Rays of one set aimed at one leaf, in file order
  int leaf_ray_first [TOTAL_LEAVES];
  int leaf_ray_count [TOTAL_LEAVES];
  int leaf_ray_list [TOTAL_RAYS];

  task automatic index_rays();
    int position;
    for (int leaf = 0; leaf < TOTAL_LEAVES; leaf++)
      leaf_ray_count[leaf] = 0;
    for (int ray = 0; ray < TOTAL_RAYS; ray++)
      leaf_ray_count[ray_leaf[ray]]++;
    position = 0;
    for (int leaf = 0; leaf < TOTAL_LEAVES; leaf++) begin
      leaf_ray_first[leaf] = position;
      position += leaf_ray_count[leaf];
      leaf_ray_count[leaf] = 0;
    end
    for (int ray = 0; ray < TOTAL_RAYS; ray++) begin
      leaf_ray_list[leaf_ray_first[ray_leaf[ray]] + leaf_ray_count[ray_leaf[ray]]] = ray;
      leaf_ray_count[ray_leaf[ray]]++;
    end
  endtask

  function automatic int leaf_ray(input int leaf, input int number);
    return leaf_ray_list[leaf_ray_first[leaf] + number % leaf_ray_count[leaf]];
  endfunction

  // POWER-UP
  // The first edge samples rst_n low while the port registers still hold the start state, so the interface
  // defines no transfer there and the partners ignore it. Each partner still offers one at that edge: a request
  // on a leaf that no case lists, with a tag that comes into use only after 255 others, a stray beat, and both
  // readies. Nothing of them may show after the reset.
  localparam int FIRST_EDGE_TAG = 255;
  logic [LEAF_W-1:0] first_edge_leaf = '0;
  logic [3:0] first_edge_ports;                  // req_ready, hit_valid, l1_req_valid, l1_rsp_ready at edge 1

  task automatic offer_at_first_edge();
    first_edge_leaf = 24'h5a5a5a;
    while (l1_content.exists(first_edge_leaf))
      first_edge_leaf++;
    req_data = ray_request[0];
    req_data[279:256] = first_edge_leaf;
    req_data[287:280] = 8'(FIRST_EDGE_TAG);
    req_valid = 1'b1;
    hit_ready = 1'b1;
    l1_req_ready = 1'b1;
    l1_rsp_data = ~leaf_record[0];
    l1_rsp_valid = 1'b1;
  endtask

  // Flops take their new values after every process woken by the edge, so this reads the values at edge 1
  always @(posedge clk)
    if (cycle == 1)
      first_edge_ports = {req_ready, hit_valid, l1_req_valid, l1_rsp_ready};

  // TRAVERSAL
  typedef struct packed {
    logic [REQ_W-1:0] request;
    logic [HIT_W-1:0] expected;
    logic [31:0] ray;
    logic [63:0] not_before;                     // first edge at which it may be taken
  } send_t;

  send_t send_queue [$];
  send_t presented = '0;
  logic presenting = 1'b0;
  int hit_ready_percent = 100;
  longint hit_ready_from = 0;                    // hit_ready low before this edge
  int next_tag = 0;

  function automatic void queue_ray_as(input int ray, input logic [LEAF_W-1:0] pointer, input longint not_before);
    send_t entry;
    entry.request = ray_request[ray];
    entry.request[279:256] = pointer;
    entry.expected = ray_hit[ray];
    entry.expected[58:35] = pointer;
    entry.ray = ray;
    entry.not_before = not_before;
    send_queue.push_back(entry);
  endfunction

  function automatic void queue_ray(input int ray, input longint not_before = 0);
    queue_ray_as(ray, leaf_pointer[ray_leaf[ray]], not_before);
  endfunction

  // SCOREBOARD
  logic tag_busy [256];
  logic [HIT_W-1:0] tag_expected [256];
  int tag_ray [256];
  longint tag_edge [256];
  int rays_held = 0;
  int leaf_asked [logic [LEAF_W-1:0]];           // leaves that accepted rays named since the core reset
  longint accept_log [$];                        // edges of accepted requests
  int accept_tags [$];                           // their tags
  int tag_latency [256];                         // request to hit of the last ray with each tag
  longint hit_valid_rise_edge = 0;
  longint fetch_valid_rise_edge = 0;
  longint last_fetch_edge = 0;
  longint last_stray_edge = 0;
  logic intake_count = 1'b0;                     // count cycles in which a request waits
  int intake_offered = 0;
  int intake_stalls = 0;
  int last_hit_latency = 0;
  int latency_most = 0;
  logic latency_measure = 1'b0;

  // Event counts since the last core reset, as the counters must show them
  longint count_rays_in = 0;
  longint count_hits_out = 0;
  longint count_fetches = 0;
  longint count_rays_total = 0;
  longint count_hits_total = 0;
  int fetches_of [logic [LEAF_W-1:0]];
  int beat_wait = 0;                             // cycles the offered beat has waited
  logic stray_flag = 1'b0;                       // STATUS.STRAY_BEAT as the bench expects it

  function automatic int allocate_tag();
    for (int step = 0; step < 256; step++) begin
      int tag;
      tag = (next_tag + step) % 256;
      if (!tag_busy[tag]) begin
        next_tag = (tag + 1) % 256;
        return tag;
      end
    end
    return -1;
  endfunction

  function automatic void drop_rays();
    for (int tag = 0; tag < 256; tag++)
      tag_busy[tag] = 1'b0;
    rays_held = 0;
    leaf_asked.delete();
    fetches_of.delete();
    count_rays_in = 0;
    count_hits_out = 0;
    count_fetches = 0;
    stray_flag = 1'b0;
  endfunction

  // L1
  typedef struct packed {
    logic [LEAF_W-1:0] pointer;
    logic [31:0] leaf;                           // contents at the time of the fetch
    logic [63:0] first_edge;                     // earliest edge for beat 0
    logic [63:0] last_edge;                      // earliest edge for beat 7
  } fetch_t;

  fetch_t l1_fetches [$];
  int l1_beat = 0;
  longint l1_next_edge = 0;
  logic l1_presenting = 1'b0;
  logic l1_presenting_stray = 1'b0;
  int l1_stray_pending = 0;
  int l1_latency = 24;
  int l1_latency_spread = 0;
  int l1_gap_percent = 0;
  int l1_ready_percent = 100;
  int l1_reset_beat = -1;                        // asserts rst_n at the first edge of this beat
  int l1_last_beat_delay = 0;                    // beat 7 of the next fetch no earlier than this after it
  longint l1_ready_from = 0;                     // l1_req_ready low before this edge
  longint l1_stray_from = 0;                     // first edge for a stray beat
  int l1_hold = 0;                               // 1: answer no fetch

  // CORE RESET
  int core_reset_hold = CORE_RESET_MIN - 1;      // rst_n starts low
  longint core_reset_at = -1;                    // edge at which to assert rst_n
  int core_reset_length = CORE_RESET_MIN;
  logic core_in_reset = 1'b1;
  longint core_release_edge = -1;                // first edge that sampled rst_n high after a reset
  longint core_reset_edge = -1;                  // first edge that sampled rst_n low
  int core_resets = 0;

  // CONTROL REGISTER AS THE BENCH EXPECTS IT
  logic ctrl_enable = 1'b1;
  longint enable_off_from = -1;                  // edge from which req_ready must stay low
  longint enable_on_from = 0;                    // edge from which ENABLE is known to be 1 in the core

  // SAMPLED AT THE LAST CORE EDGE
  logic edge_rst_n = 1'b0;
  logic edge_req_fire = 1'b0;
  logic edge_l1r_fire = 1'b0;
  logic edge_hit_valid = 1'b0;
  logic edge_l1q_valid = 1'b0;

  // CORE SAMPLE
  always @(negedge clk) core_sample();

  task automatic core_sample();
    longint edge_now;
    logic req_fire;
    logic hit_fire;
    logic l1q_fire;
    logic l1r_fire;
    edge_now = cycle + 1;
    req_fire = rst_n && req_valid && req_ready === 1'b1;
    hit_fire = rst_n && hit_valid === 1'b1 && hit_ready;
    l1q_fire = rst_n && l1_req_valid === 1'b1 && l1_req_ready;
    l1r_fire = rst_n && l1_rsp_valid && l1_rsp_ready === 1'b1;

    // RESET TRACKING
    if (!rst_n) begin
      if (!core_in_reset || core_reset_edge < 0) begin
        core_reset_edge = edge_now;
        core_resets++;
        drop_rays();
      end
      core_in_reset = 1'b1;
    end else if (core_in_reset) begin
      core_in_reset = 1'b0;
      core_release_edge = edge_now;
    end

    // PORTS OPEN AFTER A CORE RESET
    if (rst_n && core_release_edge >= 0 && edge_now == core_release_edge + CORE_RESET_OPEN + 1) begin
      if (req_valid && req_ready !== 1'b1 && ctrl_enable && edge_now >= enable_on_from)
        fail("req_ready still low 9 edges after the core reset released");
      if (l1_rsp_valid && l1_rsp_ready !== 1'b1)
        fail("l1_rsp_ready still low 9 edges after the core reset released");
    end

    // LEAF BEATS WAIT AT MOST ONE PAIR OF DISPATCH READS
    if (rst_n && l1_rsp_valid && l1_rsp_ready !== 1'b1 && core_release_edge >= 0
        && edge_now > core_release_edge + CORE_RESET_OPEN) begin
      beat_wait++;
      if (beat_wait == PRIMS_PER_LEAF + 1)
        fail($sformatf("l1_rsp_ready low for more than %0d cycles with a beat offered", PRIMS_PER_LEAF));
    end else begin
      beat_wait = 0;
    end

    // CONTROL ENABLE
    if (enable_off_from >= 0 && edge_now >= enable_off_from && req_ready === 1'b1)
      fail("req_ready high while CTRL.ENABLE is 0");

    // INTAKE RATE
    // The interface names when req_ready is low but not that it is high otherwise, so stalls are counted only.
    if (intake_count && rst_n && req_valid) begin
      intake_offered++;
      if (req_ready !== 1'b1 && rays_held < RAY_ENTRIES)
        intake_stalls++;
    end

    // VALID RISES
    if (rst_n && hit_valid === 1'b1 && !edge_hit_valid)
      hit_valid_rise_edge = edge_now;
    if (rst_n && l1_req_valid === 1'b1 && !edge_l1q_valid)
      fetch_valid_rise_edge = edge_now;

    // REQUEST
    if (req_fire) begin
      int tag;
      tag = req_data[287:280];
      if (tag_busy[tag])
        fail($sformatf("bench fault: tag %0d taken twice", tag));
      tag_busy[tag] = 1'b1;
      tag_expected[tag] = presented.expected;
      tag_ray[tag] = presented.ray;
      tag_edge[tag] = edge_now;
      rays_held++;
      count_rays_in++;
      count_rays_total++;
      leaf_asked[req_data[279:256]] = 1;
      accept_log.push_back(edge_now);
      accept_tags.push_back(tag);
      if (verbose)
        $display("%0d: request tag %0d ray %0d leaf %06h", edge_now, tag, presented.ray, req_data[279:256]);
    end

    // HIT
    if (hit_fire) begin
      int tag;
      tag = hit_data[71:64];
      if (verbose)
        $display("%0d: hit tag %0d %024h", edge_now, tag, hit_data);
      if (hit_data[58:35] == first_edge_leaf)
        fail($sformatf("hit %024h for the request offered at the first edge", hit_data));
      if (!tag_busy[tag]) begin
        fail($sformatf("hit %024h with tag %0d, which no ray in flight carries", hit_data, tag));
      end else begin
        if (hit_data !== tag_expected[tag])
          fail($sformatf("ray %0d (tag %0d): hit %024h, expected %024h", tag_ray[tag], tag, hit_data,
                         tag_expected[tag]));
        last_hit_latency = int'(edge_now - tag_edge[tag]);
        tag_latency[tag] = last_hit_latency;
        if (latency_measure && last_hit_latency > latency_most)
          latency_most = last_hit_latency;
        tag_busy[tag] = 1'b0;
        rays_held--;
      end
      count_hits_out++;
      count_hits_total++;
    end

    // LEAF FETCH
    if (l1q_fire) begin
      fetch_t fetch;
      if (verbose)
        $display("%0d: fetch %06h", edge_now, l1_req_leaf);
      if (l1_fetches.size() >= L1_OUTSTANDING)
        fail($sformatf("fetch of %06h with %0d already outstanding", l1_req_leaf, l1_fetches.size()));
      if (!leaf_asked.exists(l1_req_leaf))
        fail($sformatf("fetch of leaf %06h, which no ray accepted since the reset names", l1_req_leaf));
      fetch.pointer = l1_req_leaf;
      fetch.leaf = l1_content.exists(l1_req_leaf) ? l1_content[l1_req_leaf] : 0;
      if (!l1_content.exists(l1_req_leaf))
        fail($sformatf("fetch of leaf %06h, which no case lists", l1_req_leaf));
      fetch.first_edge = edge_now + l1_latency + random_below(l1_latency_spread + 1);
      fetch.last_edge = (l1_last_beat_delay > 0) ? edge_now + l1_last_beat_delay : 0;
      l1_last_beat_delay = 0;
      last_fetch_edge = edge_now;
      l1_fetches.push_back(fetch);
      count_fetches++;
      if (fetches_of.exists(l1_req_leaf))
        fetches_of[l1_req_leaf]++;
      else
        fetches_of[l1_req_leaf] = 1;
    end

    // LEAF BEAT
    if (l1r_fire) begin
      if (l1_presenting_stray) begin
        stray_flag = 1'b1;
        last_stray_edge = edge_now;
      end else begin
        l1_beat++;
        if (l1_beat == PRIMS_PER_LEAF) begin
          void'(l1_fetches.pop_front());
          l1_beat = 0;
        end
        l1_next_edge = edge_now + 1;
        if (chance(l1_gap_percent))
          l1_next_edge += 1 + random_below(3);
      end
    end

    edge_rst_n = rst_n;
    edge_req_fire = req_fire;
    edge_l1r_fire = l1r_fire;
    edge_hit_valid = rst_n && hit_valid === 1'b1;
    edge_l1q_valid = rst_n && l1_req_valid === 1'b1;
  endtask

  // CORE DRIVE
  always @(posedge clk) begin
    #(drive_ns);
    core_drive();
  end

  task automatic core_drive();
    logic entering_reset;
    entering_reset = !edge_rst_n && core_reset_edge == cycle;

    // TRAVERSAL
    if (!edge_rst_n) begin
      if (entering_reset)
        send_queue.delete();
      presenting = 1'b0;
    end else begin
      if (edge_req_fire)
        presenting = 1'b0;
      if (!presenting && send_queue.size() > 0 && send_queue[0].not_before <= cycle + 1) begin
        int tag;
        tag = allocate_tag();
        if (tag >= 0) begin
          presented = send_queue.pop_front();
          presented.request[287:280] = tag[7:0];
          presented.expected[71:64] = tag[7:0];
          presenting = 1'b1;
        end
      end
    end
    req_valid = presenting;
    req_data = presented.request;

    hit_ready = (cycle + 1 >= hit_ready_from) && chance(hit_ready_percent);

    // L1
    l1_req_ready = (cycle + 1 >= l1_ready_from) && chance(l1_ready_percent);
    if (!edge_rst_n) begin
      if (entering_reset) begin
        l1_fetches.delete();
        l1_beat = 0;
      end
      l1_presenting = 1'b0;
      l1_presenting_stray = 1'b0;
    end else begin
      if (edge_l1r_fire) begin
        if (l1_presenting_stray)
          l1_stray_pending--;
        l1_presenting = 1'b0;
        l1_presenting_stray = 1'b0;
      end
      if (!l1_presenting && l1_hold == 0) begin
        if (l1_fetches.size() > 0) begin
          longint earliest;
          earliest = (l1_beat == 0) ? longint'(l1_fetches[0].first_edge) : l1_next_edge;
          if (l1_beat == PRIMS_PER_LEAF - 1 && longint'(l1_fetches[0].last_edge) > earliest)
            earliest = l1_fetches[0].last_edge;
          if (cycle + 1 >= earliest) begin
            l1_presenting = 1'b1;
            l1_rsp_data = leaf_record[l1_fetches[0].leaf*PRIMS_PER_LEAF+l1_beat];
            if (l1_reset_beat == l1_beat) begin
              core_reset_hold = core_reset_length;
              l1_reset_beat = -1;
            end
          end
        end else if (l1_stray_pending > 0 && cycle + 1 >= l1_stray_from) begin
          l1_presenting = 1'b1;
          l1_presenting_stray = 1'b1;
          l1_rsp_data = {random32(), random32(), random32(), random32(), random32(), random32(), random32(),
                         random32()};
        end
      end
    end
    l1_rsp_valid = l1_presenting;

    // CLUSTER CLOCK PHASE
    clk_div_phase = ((cycle + 1) % 2 == 0);

    // CORE RESET
    if (core_reset_at == cycle + 1) begin
      core_reset_hold = core_reset_length;
      core_reset_at = -1;
    end
    if (core_reset_hold > 0) begin
      rst_n = 1'b0;
      core_reset_hold--;
    end else begin
      rst_n = 1'b1;
    end
  endtask

  // AXI4-LITE SAMPLE
  logic axi_edge_reset_n = 1'b0;
  logic axi_edge_aw = 1'b0;
  logic axi_edge_w = 1'b0;
  logic axi_edge_b = 1'b0;
  logic axi_edge_ar = 1'b0;
  logic axi_edge_r = 1'b0;
  logic [31:0] axi_edge_rdata = '0;
  logic axi_write_pending = 1'b0;
  logic axi_read_pending = 1'b0;
  logic axi_started = 1'b0;
  logic axi_reset_last = 1'b1;
  longint axi_aw_edge = 0;
  longint axi_b_edge = 0;
  longint axi_ar_edge = 0;

  always @(posedge axi_strobe) axi_sample();

  task automatic axi_sample();
    longint edge_now;
    logic aw_fire;
    logic w_fire;
    logic b_fire;
    logic ar_fire;
    logic r_fire;
    edge_now = cycle + 1;
    aw_fire = aresetn && axi_awvalid && axi_awready === 1'b1;
    w_fire = aresetn && axi_wvalid && axi_wready === 1'b1;
    b_fire = aresetn && axi_bvalid === 1'b1 && axi_bready;
    ar_fire = aresetn && axi_arvalid && axi_arready === 1'b1;
    r_fire = aresetn && axi_rvalid === 1'b1 && axi_rready;

    if (!aresetn) begin
      axi_started = 1'b1;
      if (axi_reset_last) begin
        // CTRL returns to its reset value, which the core may see from here on
        ctrl_enable = 1'b1;
        enable_off_from = -1;
        enable_on_from = edge_now + 4;
      end
      axi_write_pending = 1'b0;
      axi_read_pending = 1'b0;
    end
    axi_reset_last = aresetn;

    if (axi_started) begin
      if (axi_bresp !== 2'b00)
        fail($sformatf("bresp %b, not OKAY", axi_bresp));
      if (axi_rresp !== 2'b00)
        fail($sformatf("rresp %b, not OKAY", axi_rresp));
      if (aw_fire !== w_fire)
        fail("write address and data taken at different edges");
      if (aw_fire && axi_write_pending && !b_fire)
        fail("write taken before the previous write was answered");
      if (aresetn && axi_bvalid === 1'b1 && !axi_write_pending)
        fail("write response with no write taken");
      if (ar_fire && axi_read_pending && !r_fire)
        fail("read taken before the previous read was answered");
      if (aresetn && axi_rvalid === 1'b1 && !axi_read_pending)
        fail("read data with no read taken");
    end

    if (verbose && (aw_fire || w_fire || b_fire || ar_fire || r_fire || !aresetn))
      $display("%0d: axi aw %b %03h w %b %08h/%b b %b ar %b %03h r %b %08h aresetn %b", edge_now, aw_fire, axi_awaddr,
               w_fire, axi_wdata, axi_wstrb, b_fire, ar_fire, axi_araddr, r_fire, axi_rdata, aresetn);
    if (b_fire) begin
      axi_write_pending = 1'b0;
      axi_b_edge = edge_now;
    end
    if (r_fire) begin
      axi_read_pending = 1'b0;
    end
    if (aw_fire && w_fire) begin
      axi_write_pending = 1'b1;
      axi_aw_edge = edge_now;
      // ENABLE may reach the core from this edge on
      if (axi_awaddr[11:2] == REG_CTRL[11:2] && axi_wstrb[0] && axi_wdata[0])
        enable_off_from = -1;
    end
    if (ar_fire) begin
      axi_read_pending = 1'b1;
      axi_ar_edge = edge_now;
    end

    axi_edge_reset_n = aresetn;
    axi_edge_aw = aw_fire;
    axi_edge_w = w_fire;
    axi_edge_b = b_fire;
    axi_edge_ar = ar_fire;
    axi_edge_r = r_fire;
    axi_edge_rdata = axi_rdata;
  endtask

  // AXI4-LITE RESET
  int axi_reset_hold = AXI_RESET_MIN - 1;        // aresetn starts low
  longint axi_reset_at = -1;                     // core edge, even, at which aresetn is first sampled low
  int axi_reset_length = AXI_RESET_MIN;

  always @(posedge clk_cluster) begin
    #(reset_ns);
    if (axi_reset_at == cycle + 2) begin
      axi_reset_hold = axi_reset_length;
      axi_reset_at = -1;
    end
    if (axi_reset_hold > 0) begin
      aresetn = 1'b0;
      axi_reset_hold--;
    end else begin
      aresetn = 1'b1;
    end
  end

  // AXI4-LITE MASTER
  logic axi_at_once = 1'b0;                      // the next access starts at this drive, not the next

  task automatic axi_step();
    @(posedge clk_cluster);
    #(drive_ns);
  endtask

  task automatic axi_idle();
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    axi_bready = 1'b0;
    axi_rready = 1'b0;
  endtask

  // A write with the address presented address_lead cycles before the data (after it when negative), and the
  // response taken response_wait cycles after the write is accepted. Returns 0 when aresetn cut it short.
  task automatic axi_write_full(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                input int address_lead, input int response_wait, output logic answered);
    int count;
    logic address_done;
    logic data_done;
    answered = 1'b0;
    address_done = 1'b0;
    data_done = 1'b0;
    count = 0;
    if (!axi_at_once)
      axi_step();
    axi_at_once = 1'b0;
    forever begin
      axi_awaddr = address;
      axi_wdata = data;
      axi_wstrb = strobe;
      axi_awvalid = !address_done && count >= ((address_lead < 0) ? -address_lead : 0);
      axi_wvalid = !data_done && count >= ((address_lead > 0) ? address_lead : 0);
      axi_step();
      count++;
      if (!axi_edge_reset_n) begin
        axi_idle();
        return;
      end
      if (axi_edge_aw)
        address_done = 1'b1;
      if (axi_edge_w)
        data_done = 1'b1;
      if (address_done && data_done)
        break;
      if (count > AXI_TIMEOUT) begin
        fail($sformatf("write of %03h not taken", address));
        axi_idle();
        return;
      end
    end
    // Address and data mean nothing once taken, so they change
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_awaddr = 12'(random32());
    axi_wdata = random32();
    axi_wstrb = 4'(random32());
    count = 0;
    forever begin
      axi_bready = count >= response_wait;
      axi_step();
      count++;
      if (!axi_edge_reset_n) begin
        axi_idle();
        return;
      end
      if (axi_edge_b)
        break;
      if (count > AXI_TIMEOUT) begin
        fail($sformatf("write of %03h not answered", address));
        axi_idle();
        return;
      end
    end
    axi_bready = 1'b0;
    answered = 1'b1;
  endtask

  task automatic axi_read_full(input logic [11:0] address, input int response_wait, output logic [31:0] data,
                               output logic answered);
    int count;
    answered = 1'b0;
    data = 'x;
    count = 0;
    if (!axi_at_once)
      axi_step();
    axi_at_once = 1'b0;
    axi_araddr = address;
    axi_arvalid = 1'b1;
    forever begin
      axi_step();
      count++;
      if (!axi_edge_reset_n) begin
        axi_idle();
        return;
      end
      if (axi_edge_ar)
        break;
      if (count > AXI_TIMEOUT) begin
        fail($sformatf("read of %03h not taken", address));
        axi_idle();
        return;
      end
    end
    axi_arvalid = 1'b0;
    axi_araddr = 12'(random32());
    count = 0;
    forever begin
      axi_rready = count >= response_wait;
      axi_step();
      count++;
      if (!axi_edge_reset_n) begin
        axi_idle();
        return;
      end
      if (axi_edge_r)
        break;
      if (count > AXI_TIMEOUT) begin
        fail($sformatf("read of %03h not answered", address));
        axi_idle();
        return;
      end
    end
    axi_rready = 1'b0;
    data = axi_edge_rdata;
    answered = 1'b1;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    logic answered;
    axi_write_full(address, data, 4'b0001, 0, 0, answered);
    if (!answered)
      fail($sformatf("write of %03h lost", address));
    note_ctrl_write(address, data, 4'b0001);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    logic answered;
    axi_read_full(address, 0, data, answered);
    if (!answered)
      fail($sformatf("read of %03h lost", address));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    axi_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: register %03h reads %08h, expected %08h", what, address, data, expected));
  endtask

  // The bench's view of CTRL after a write that was answered
  function automatic void note_ctrl_write(input logic [11:0] address, input logic [31:0] data,
                                          input logic [3:0] strobe);
    if (address[11:2] == REG_CTRL[11:2] && strobe[0]) begin
      if (!data[0] && ctrl_enable)
        enable_off_from = axi_b_edge + 2;
      if (data[0] && !ctrl_enable) begin
        enable_off_from = -1;
        enable_on_from = axi_b_edge + 2;
      end
      ctrl_enable = data[0];
    end
    if (address[11:2] == REG_STATUS[11:2] && strobe[0] && data[0])
      stray_flag = 1'b0;
  endfunction

  // CHECKERS ON EVERY PORT
  int port_errors [9];

  isect_array_tb_handshake #(.WIDTH(REQ_W), .DUT_VALID(1'b0), .NAME("request"),
                           .FIRST_EDGE_OPEN(1'b1)) u_check_request (
    .sample(!clk), .reset_n(rst_n), .valid(req_valid), .ready(req_ready), .data(req_data),
    .errors(port_errors[0]));
  isect_array_tb_handshake #(.WIDTH(HIT_W), .DUT_VALID(1'b1), .NAME("hit"),
                           .FIRST_EDGE_OPEN(1'b1)) u_check_hit (
    .sample(!clk), .reset_n(rst_n), .valid(hit_valid), .ready(hit_ready), .data(hit_data),
    .errors(port_errors[1]));
  isect_array_tb_handshake #(.WIDTH(LEAF_W), .DUT_VALID(1'b1), .NAME("leaf fetch"),
                           .FIRST_EDGE_OPEN(1'b1)) u_check_fetch (
    .sample(!clk), .reset_n(rst_n), .valid(l1_req_valid), .ready(l1_req_ready), .data(l1_req_leaf),
    .errors(port_errors[2]));
  isect_array_tb_handshake #(.WIDTH(PRIM_W), .DUT_VALID(1'b0), .NAME("leaf beat"),
                           .FIRST_EDGE_OPEN(1'b1)) u_check_beat (
    .sample(!clk), .reset_n(rst_n), .valid(l1_rsp_valid), .ready(l1_rsp_ready), .data(l1_rsp_data),
    .errors(port_errors[3]));
  isect_array_tb_handshake #(.WIDTH(AXI_ADDR_W), .DUT_VALID(1'b0), .NAME("write address")) u_check_aw (
    .sample(axi_strobe), .reset_n(aresetn), .valid(axi_awvalid), .ready(axi_awready), .data(axi_awaddr),
    .errors(port_errors[4]));
  isect_array_tb_handshake #(.WIDTH(AXI_DATA_W + 4), .DUT_VALID(1'b0), .NAME("write data")) u_check_w (
    .sample(axi_strobe), .reset_n(aresetn), .valid(axi_wvalid), .ready(axi_wready), .data({axi_wstrb, axi_wdata}),
    .errors(port_errors[5]));
  isect_array_tb_handshake #(.WIDTH(2), .DUT_VALID(1'b1), .NAME("write response")) u_check_b (
    .sample(axi_strobe), .reset_n(aresetn), .valid(axi_bvalid), .ready(axi_bready), .data(axi_bresp),
    .errors(port_errors[6]));
  isect_array_tb_handshake #(.WIDTH(AXI_ADDR_W), .DUT_VALID(1'b0), .NAME("read address")) u_check_ar (
    .sample(axi_strobe), .reset_n(aresetn), .valid(axi_arvalid), .ready(axi_arready), .data(axi_araddr),
    .errors(port_errors[7]));
  isect_array_tb_handshake #(.WIDTH(AXI_DATA_W + 2), .DUT_VALID(1'b1), .NAME("read data")) u_check_r (
    .sample(axi_strobe), .reset_n(aresetn), .valid(axi_rvalid), .ready(axi_rready), .data({axi_rresp, axi_rdata}),
    .errors(port_errors[8]));

  // COMMON STEPS
  task automatic wait_idle(input int timeout, input string what);
    longint start;
    int shown;
    start = cycle;
    while (send_queue.size() > 0 || presenting || rays_held > 0 || l1_fetches.size() > 0) begin
      if (cycle - start > timeout) begin
        fail($sformatf("%s: %0d rays still held, %0d queued, %0d fetches open after %0d cycles", what,
                       rays_held, send_queue.size(), l1_fetches.size(), timeout));
        shown = 0;
        for (int tag = 0; tag < 256; tag++)
          if (tag_busy[tag] && shown < 4) begin
            $display("  tag %0d ray %0d accepted at edge %0d", tag, tag_ray[tag], tag_edge[tag]);
            shown++;
          end
        drain_bench();
        return;
      end
      cycles(1);
    end
  endtask

  // Forget what is in flight after a failure, so the next step starts clean
  task automatic drain_bench();
    core_reset_hold = CORE_RESET_MIN;
    cycles(CORE_RESET_MIN + CORE_RESET_OPEN + 2);
  endtask

  // Reset both domains together at their minimum lengths and wait until the ports may open
  task automatic reset_all();
    core_reset_hold = CORE_RESET_MIN;
    @(posedge clk_cluster);
    #(test_ns);
    axi_reset_hold = AXI_RESET_MIN;
    cycles(2 * AXI_RESET_MIN + CORE_RESET_OPEN + 4);
  endtask

  task automatic check_counters(input string what);
    logic [31:0] value;
    logic [31:0] pairs;
    pairs = 0;
    expect_register(REG_RAYS_IN, count_rays_in[31:0], {what, ": RAYS_IN"});
    expect_register(REG_HITS_OUT, count_hits_out[31:0], {what, ": HITS_OUT"});
    expect_register(REG_LEAF_FETCHES, count_fetches[31:0], {what, ": LEAF_FETCHES"});
    axi_read(REG_COPY_FETCHES, value);
    if (value > count_fetches)
      fail($sformatf("%s: COPY_FETCHES %0d above LEAF_FETCHES %0d", what, value, count_fetches));
    for (int row = 0; row < ROWS; row++) begin
      axi_read(REG_ROW_PAIRS + 12'(4 * row), value);
      pairs += value;
    end
    if (pairs != count_rays_in[31:0])
      fail($sformatf("%s: ROW0..3_PAIRS add up to %0d, %0d rays were accepted", what, pairs, count_rays_in));
    expect_register(REG_STATUS, {30'd0, 1'b1, stray_flag}, {what, ": STATUS"});
  endtask

  task automatic finish_bench();
    int total;
    total = errors;
    for (int port = 0; port < 9; port++)
      total += port_errors[port];
    $display("FIGURE cycles %0d", cycle);
    $display("test %s: %0d rays accepted, %0d hits returned, %0d core resets, %0d errors", test_name,
             count_rays_total, count_hits_total, core_resets, total);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  `include "isect_array_tb_tests.svh"

  // MAIN
  initial begin
    logic [31:0] seed;
    // The design's assertions stay off until the reset has reached every unit at edge 3, because from a random
    // start they would judge state that no reset has cleared.
    $assertoff;
    for (int tag = 0; tag < 256; tag++)
      tag_busy[tag] = 1'b0;
    void'($value$plusargs("test=%s", test_name));
    verbose = $test$plusargs("verbose");
    if ($value$plusargs("seed=%d", seed))
      rng_state = (seed == 0) ? 32'h2545_f491 : seed;
    load_cases();
    index_rays();
    axi_idle();
    offer_at_first_edge();
    // The first edge comes before the first sample, so requests queued now outlast the reset's entry
    cycles(3);
    $asserton;
    $display("first edge: req_ready %b, hit_valid %b, l1_req_valid %b, l1_rsp_ready %b", first_edge_ports[3],
             first_edge_ports[2], first_edge_ports[1], first_edge_ports[0]);
    if (test_name == "reset_min")
      ray_burst(SET_RANDOM, 600, 8);
    cycles(2 * AXI_RESET_MIN + CORE_RESET_OPEN + 1);

    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "leaf_races": test_leaf_races();
      "columns": test_columns();
      "intake": test_intake();
      "single_leaf": test_single_leaf();
      "invalidate": test_invalidate();
      "registers": test_registers();
      "core_reset": test_core_reset();
      "axi_reset": test_axi_reset();
      "reset_edges": test_reset_edges();
      "reset_min": test_reset_min();
      default: fail($sformatf("no test named %s", test_name));
    endcase

    // NO EXTRA HITS
    cycles(64);
    finish_bench();
  end

endmodule
