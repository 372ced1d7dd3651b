// Leaf-directory testbench of the intersection array, at its ports and with the design's assertions.
`timescale 1ns/1ps

module directory_tb;
  import isect_pkg::*;

`include "case_counts.svh"

  localparam int LEAVES_MOST = ARRAY_RANDOM_LEAVES;
  localparam int RAYS_MOST = ARRAY_RANDOM_RAYS;

  // REGISTERS
  localparam logic [11:0] REG_LANES = 12'h004;
  localparam logic [11:0] REG_CTRL = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_RAYS_IN = 12'h010;
  localparam logic [11:0] REG_HITS_OUT = 12'h014;
  localparam logic [11:0] REG_LEAF_FETCHES = 12'h018;
  localparam logic [11:0] REG_COPY_FETCHES = 12'h01C;
  localparam logic [11:0] REG_ROW_PAIRS = 12'h020;

  // TIMING
  localparam realtime HIGH_NS = 0.416;
  localparam realtime LOW_NS = 0.417;
  localparam realtime DRIVE_NS = 0.208;          // inputs change a quarter period after the edge
  localparam int CORE_RESET_MIN = 4;
  localparam int PORTS_OPEN = 8;                 // edges from the release until the core ports may open
  localparam int AXI_TIMEOUT = 64;               // clk_axi cycles
  localparam int RAY_TIMEOUT = 2000;             // core cycles for one directed ray
  localparam int PHASE_TIMEOUT = 20000;          // core cycles for one random phase to drain
  localparam int WATCHDOG = 500000;              // core cycles for the whole run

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
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // PORT RULES
  int port_errors [4];

  isect_array_tb_handshake #(.WIDTH(REQ_W), .DUT_VALID(1'b0), .NAME("request"), .FIRST_EDGE_OPEN(1'b1))
    u_check_request (.sample(!clk), .reset_n(rst_n), .valid(req_valid), .ready(req_ready), .data(req_data),
                     .errors(port_errors[0]));
  isect_array_tb_handshake #(.WIDTH(HIT_W), .DUT_VALID(1'b1), .NAME("hit"), .FIRST_EDGE_OPEN(1'b1))
    u_check_hit (.sample(!clk), .reset_n(rst_n), .valid(hit_valid), .ready(hit_ready), .data(hit_data),
                 .errors(port_errors[1]));
  isect_array_tb_handshake #(.WIDTH(LEAF_W), .DUT_VALID(1'b1), .NAME("leaf fetch"), .FIRST_EDGE_OPEN(1'b1))
    u_check_fetch (.sample(!clk), .reset_n(rst_n), .valid(l1_req_valid), .ready(l1_req_ready), .data(l1_req_leaf),
                   .errors(port_errors[2]));
  isect_array_tb_handshake #(.WIDTH(PRIM_W), .DUT_VALID(1'b0), .NAME("leaf beat"), .FIRST_EDGE_OPEN(1'b1))
    u_check_beat (.sample(!clk), .reset_n(rst_n), .valid(l1_rsp_valid), .ready(l1_rsp_ready), .data(l1_rsp_data),
                  .errors(port_errors[3]));

  // ERRORS
  longint cycle = 0;                             // core edges so far
  int errors = 0;
  string case_name = "invalidate";

  function automatic void fail(input string text);
    errors++;
    $error("edge %0d: %s", cycle, text);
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

  // CLOCK
  initial
    forever begin
      #(LOW_NS);
      clk = 1'b1;
      cycle++;
      #(HIGH_NS);
      clk = 1'b0;
    end

  always @(posedge clk)
    if (cycle > WATCHDOG)
      $fatal(1, "watchdog: case %s still running after %0d cycles", case_name, WATCHDOG);

  task automatic cycles(input int count);
    repeat (count)
      @(posedge clk);
  endtask

  // CASE SET
  // One set of rays and leaves from the model's case files. Each ray is aimed at a leaf of its set.
  logic [PRIM_W-1:0] leaf_file [9*LEAVES_MOST];
  logic [REQ_W-1:0] ray_file [2*RAYS_MOST];
  logic [REQ_W-1:0] ray_request [RAYS_MOST];
  logic [HIT_W-1:0] ray_hit [RAYS_MOST];
  int ray_leaf [RAYS_MOST];
  logic [LEAF_W-1:0] leaf_pointer [LEAVES_MOST];
  logic [PRIM_W-1:0] leaf_record [LEAVES_MOST*PRIMS_PER_LEAF];
  int leaf_rays [LEAVES_MOST][$];                // rays of each leaf, hits first
  int leaf_of [logic [LEAF_W-1:0]];
  int leaves = 0;
  string case_folder = "tests/cases";

  task automatic load_set(input string name, input int rays, input int count);
    leaves = count;
    $readmemh({case_folder, "/array_", name, "_leaves.hex"}, leaf_file, 0, 9 * count - 1);
    $readmemh({case_folder, "/array_", name, "_rays.hex"}, ray_file, 0, 2 * rays - 1);
    for (int leaf = 0; leaf < count; leaf++) begin
      if ($isunknown(leaf_file[9*leaf+8]))
        $fatal(1, "leaf file of set %s is short", name);
      leaf_pointer[leaf] = leaf_file[9*leaf][LEAF_W-1:0];
      leaf_of[leaf_pointer[leaf]] = leaf;
      for (int index = 0; index < PRIMS_PER_LEAF; index++)
        leaf_record[leaf*PRIMS_PER_LEAF+index] = leaf_file[9*leaf+1+index];
    end
    for (int ray = 0; ray < rays; ray++) begin
      if ($isunknown(ray_file[2*ray+1]) || !leaf_of.exists(ray_file[2*ray][279:256]))
        $fatal(1, "ray %0d of set %s does not read back", ray, name);
      ray_request[ray] = ray_file[2*ray];
      ray_hit[ray] = ray_file[2*ray+1][HIT_W-1:0];
      ray_leaf[ray] = leaf_of[ray_file[2*ray][279:256]];
    end
    for (int ray = 0; ray < rays; ray++)
      if (ray_hit[ray][72])
        leaf_rays[ray_leaf[ray]].push_back(ray);
    for (int ray = 0; ray < rays; ray++)
      if (!ray_hit[ray][72])
        leaf_rays[ray_leaf[ray]].push_back(ray);
  endtask

  function automatic int leaf_ray(input int leaf, input int number);
    return leaf_rays[leaf][number % leaf_rays[leaf].size()];
  endfunction

  // TRAFFIC SETTINGS
  int hit_ready_percent = 100;
  int l1_ready_percent = 100;
  int l1_latency = 24;
  int l1_latency_spread = 0;
  int l1_gap_percent = 0;

  // STATE SINCE THE LAST CORE RESET
  typedef struct {
    logic [REQ_W-1:0] request;
    logic [HIT_W-1:0] expected;
    int leaf;
    longint not_before;                          // first edge at which it may be offered
  } send_t;

  typedef struct {
    int leaf;
    longint first_edge;                          // first edge for beat 0
  } fetch_t;

  typedef struct {
    int slot;
    bit allocated;
  } decision_t;

  send_t send_queue [$];
  send_t presented;
  logic presenting = 1'b0;
  logic tag_busy [256];
  logic [HIT_W-1:0] tag_expected [256];
  int tag_leaf [256];
  longint tag_fetch_after [256];                 // the ray's leaf must be fetched after this edge
  int next_tag = 0;
  int rays_held = 0;
  int rays_in = 0;
  int hits_out = 0;
  int fetches = 0;
  int rays_total = 0;
  int hits_total = 0;
  int resets = 0;
  longint fetch_after = 0;                       // a request accepted now needs a fetch after this edge
  longint last_fetch [int];                      // edge of the last fetch of each leaf
  int asked [int];                               // leaves that accepted rays named
  int fetch_log [$];                             // leaves in fetch order
  fetch_t l1_queue [$];
  int l1_beat = 0;
  longint l1_next_edge = 0;
  logic l1_presenting = 1'b0;
  decision_t decisions [$];

  // CORE RESET
  int reset_hold = CORE_RESET_MIN + 2;           // rst_n starts low
  logic in_reset = 1'b1;                         // the last sampled edge saw rst_n low

  function automatic void drop_all(input longint edge_now);
    for (int tag = 0; tag < 256; tag++)
      tag_busy[tag] = 1'b0;
    presenting = 1'b0;
    rays_held = 0;
    rays_in = 0;
    hits_out = 0;
    fetches = 0;
    fetch_after = edge_now;
    last_fetch.delete();
    asked.delete();
    fetch_log.delete();
    l1_queue.delete();
    l1_beat = 0;
    l1_presenting = 1'b0;
    resets++;
  endfunction

  function automatic int free_tag();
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

  // CORE SAMPLE
  // Taken at the falling edge, where the values of the next rising edge are settled.
  logic fired_request = 1'b0;
  logic fired_beat = 1'b0;

  task automatic take_hit();
    int tag;
    tag = hit_data[71:64];
    if (!tag_busy[tag]) begin
      fail($sformatf("hit %024h with tag %0d, which no ray in flight carries", hit_data, tag));
      return;
    end
    if (hit_data !== tag_expected[tag])
      fail($sformatf("tag %0d: hit %024h, expected %024h", tag, hit_data, tag_expected[tag]));
    if (!last_fetch.exists(tag_leaf[tag]) || last_fetch[tag_leaf[tag]] <= tag_fetch_after[tag])
      fail($sformatf("tag %0d: leaf %06h served with no fetch after edge %0d", tag, leaf_pointer[tag_leaf[tag]],
                     tag_fetch_after[tag]));
    tag_busy[tag] = 1'b0;
    rays_held--;
    hits_out++;
    hits_total++;
  endtask

  always @(negedge clk) begin
    longint edge_now;
    logic request_fire;
    logic hit_fire;
    logic fetch_fire;
    logic beat_fire;
    edge_now = cycle + 1;
    request_fire = req_valid && req_ready === 1'b1;
    hit_fire = hit_valid === 1'b1 && hit_ready;
    fetch_fire = l1_req_valid === 1'b1 && l1_req_ready;
    beat_fire = l1_rsp_valid && l1_rsp_ready === 1'b1;
    fired_request = 1'b0;
    fired_beat = 1'b0;

    if (!rst_n) begin
      // A transfer at the first edge that samples the reset is dropped with the rest, but for the hit.
      if (!in_reset) begin
        if (hit_fire)
          take_hit();
        drop_all(edge_now);
      end else if (req_ready !== 1'b0 || hit_valid !== 1'b0 || l1_req_valid !== 1'b0 || l1_rsp_ready !== 1'b0) begin
        fail("a core port is open while rst_n is low");
      end
      in_reset = 1'b1;
    end else begin
      in_reset = 1'b0;

      if (request_fire) begin
        int tag;
        tag = req_data[287:280];
        tag_busy[tag] = 1'b1;
        tag_expected[tag] = presented.expected;
        tag_leaf[tag] = presented.leaf;
        tag_fetch_after[tag] = fetch_after;
        asked[presented.leaf] = 1;
        rays_held++;
        rays_in++;
        rays_total++;
        fired_request = 1'b1;
      end

      if (hit_fire)
        take_hit();

      if (beat_fire) begin
        fired_beat = 1'b1;
        l1_beat++;
        if (l1_beat == PRIMS_PER_LEAF) begin
          void'(l1_queue.pop_front());
          l1_beat = 0;
        end
        l1_next_edge = edge_now + 1 + (chance(l1_gap_percent) ? 1 + random_below(3) : 0);
      end

      if (fetch_fire) begin
        fetch_t fetch;
        if (!leaf_of.exists(l1_req_leaf)) begin
          fail($sformatf("fetch of leaf %06h, which the set lacks", l1_req_leaf));
        end else begin
          fetch.leaf = leaf_of[l1_req_leaf];
          fetch.first_edge = edge_now + l1_latency + random_below(l1_latency_spread + 1);
          if (!asked.exists(fetch.leaf))
            fail($sformatf("fetch of leaf %06h, which no ray accepted since the reset names", l1_req_leaf));
          if (l1_queue.size() >= L1_OUTSTANDING)
            fail($sformatf("fetch of %06h with %0d already outstanding", l1_req_leaf, l1_queue.size()));
          l1_queue.push_back(fetch);
          fetch_log.push_back(fetch.leaf);
          last_fetch[fetch.leaf] = edge_now;
          fetches++;
        end
      end
    end
  end

  // The slot of every decision, seen inside the directory
  logic verbose = 1'b0;
  int copies_total = 0;
  int reuses_total = 0;                          // allocations that take a resident slot

  always @(negedge clk)
    if (dut.u_leaf_dir.reset === 1'b0 && dut.u_leaf_dir.done === 1'b1) begin
      decisions.push_back('{int'(dut.u_leaf_dir.link_slot), dut.u_leaf_dir.allocate});
      copies_total += int'(dut.u_leaf_dir.copy);
      reuses_total += int'(dut.u_leaf_dir.allocate && dut.u_leaf_dir.resident[dut.u_leaf_dir.link_slot]);
      if (verbose)
        $display("edge %0d: decision, slot %0d, %s", cycle + 1, dut.u_leaf_dir.link_slot,
                 dut.u_leaf_dir.allocate ? "allocated" : "matched");
    end

  // CORE DRIVE
  always @(posedge clk) begin
    #(DRIVE_NS);

    // TRAVERSAL
    if (in_reset || fired_request)
      presenting = 1'b0;
    if (!in_reset && !presenting && send_queue.size() > 0 && send_queue[0].not_before <= cycle + 1) begin
      int tag;
      tag = free_tag();
      if (tag >= 0) begin
        presented = send_queue.pop_front();
        presented.request[287:280] = 8'(tag);
        presented.expected[71:64] = 8'(tag);
        presenting = 1'b1;
      end
    end
    req_valid = presenting;
    req_data = presented.request;
    hit_ready = chance(hit_ready_percent);

    // L1
    l1_req_ready = chance(l1_ready_percent);
    if (in_reset || fired_beat)
      l1_presenting = 1'b0;
    if (!in_reset && !l1_presenting && l1_queue.size() > 0
        && cycle + 1 >= ((l1_beat == 0) ? l1_queue[0].first_edge : l1_next_edge)) begin
      l1_presenting = 1'b1;
      l1_rsp_data = leaf_record[l1_queue[0].leaf*PRIMS_PER_LEAF+l1_beat];
    end
    l1_rsp_valid = l1_presenting;

    // clk_axi rises at every even edge, with the cluster's clock
    clk_div_phase = ((cycle + 1) % 2 == 0);

    if (reset_hold > 0) begin
      rst_n = 1'b0;
      reset_hold--;
    end else begin
      rst_n = 1'b1;
    end
  end

  // AXI4-LITE MASTER
  // Inputs change a quarter core period after a clk_axi edge and are sampled at the falling core edge before the
  // next one.
  task automatic axi_align();
    do
      @(posedge clk);
    while (cycle % 2 != 0);
    #(DRIVE_NS);
  endtask

  task automatic axi_edge(output logic write_taken, output logic response, output logic read_taken,
                          output logic read_data_taken, output logic [31:0] data);
    do
      @(negedge clk);
    while ((cycle + 1) % 2 != 0);
    write_taken = axi_awvalid && axi_wvalid && axi_awready === 1'b1 && axi_wready === 1'b1;
    response = axi_bvalid === 1'b1 && axi_bready;
    read_taken = axi_arvalid && axi_arready === 1'b1;
    read_data_taken = axi_rvalid === 1'b1 && axi_rready;
    data = axi_rdata;
    @(posedge clk);
    #(DRIVE_NS);
  endtask

  longint write_taken_edge = 0;
  longint write_answered_edge = 0;

  task automatic axi_write(input logic [11:0] address, input logic [31:0] value);
    logic write_taken;
    logic response;
    logic read_taken;
    logic read_data_taken;
    logic [31:0] data;
    int waited;
    axi_align();
    axi_awaddr = address;
    axi_wdata = value;
    axi_wstrb = 4'b0001;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    waited = 0;
    do begin
      axi_edge(write_taken, response, read_taken, read_data_taken, data);
      if (++waited > AXI_TIMEOUT)
        $fatal(1, "write of %03h not taken", address);
    end while (!write_taken);
    write_taken_edge = cycle;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b1;
    waited = 0;
    do begin
      axi_edge(write_taken, response, read_taken, read_data_taken, data);
      if (++waited > AXI_TIMEOUT)
        $fatal(1, "write of %03h not answered", address);
    end while (!response);
    write_answered_edge = cycle;
    axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] value);
    logic write_taken;
    logic response;
    logic read_taken;
    logic read_data_taken;
    logic [31:0] data;
    int waited;
    axi_align();
    axi_araddr = address;
    axi_arvalid = 1'b1;
    waited = 0;
    do begin
      axi_edge(write_taken, response, read_taken, read_data_taken, data);
      if (++waited > AXI_TIMEOUT)
        $fatal(1, "read of %03h not taken", address);
    end while (!read_taken);
    axi_arvalid = 1'b0;
    axi_rready = 1'b1;
    waited = 0;
    do begin
      axi_edge(write_taken, response, read_taken, read_data_taken, data);
      if (++waited > AXI_TIMEOUT)
        $fatal(1, "read of %03h not answered", address);
    end while (!read_data_taken);
    axi_rready = 1'b0;
    value = data;
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    axi_read(address, value);
    if (value !== expected)
      fail($sformatf("%s: register %03h reads %08h, expected %08h", what, address, value, expected));
  endtask

  // An invalidate counts for the requests accepted after its response, which must not use a leaf fetched before
  // the write was taken.
  task automatic invalidate();
    axi_write(REG_CTRL, 32'h3);
    if (write_taken_edge > fetch_after)
      fetch_after = write_taken_edge;
  endtask

  // COMMON STEPS
  task automatic wait_idle(input int timeout, input string what);
    longint start;
    start = cycle;
    while (send_queue.size() > 0 || presenting || rays_held > 0 || l1_queue.size() > 0) begin
      if (cycle - start > timeout)
        $fatal(1, "%s: %0d rays held, %0d queued, %0d fetches open after %0d cycles", what, rays_held,
               send_queue.size(), l1_queue.size(), timeout);
      cycles(1);
    end
  endtask

  task automatic core_reset(input int length);
    reset_hold = length;
    cycles(1);
    while (reset_hold > 0 || !rst_n)
      cycles(1);
    cycles(PORTS_OPEN + 2);
  endtask

  // Counters since the last core reset; row 0 takes every pair when the rays come one at a time
  task automatic check_counters(input string what, input logic one_row, input int copies);
    logic [31:0] value;
    int pairs;
    expect_register(REG_RAYS_IN, rays_in, {what, ": RAYS_IN"});
    expect_register(REG_HITS_OUT, hits_out, {what, ": HITS_OUT"});
    expect_register(REG_LEAF_FETCHES, fetches, {what, ": LEAF_FETCHES"});
    axi_read(REG_COPY_FETCHES, value);
    if (copies >= 0 ? value != copies : value > fetches)
      fail($sformatf("%s: COPY_FETCHES reads %0d with %0d fetches", what, value, fetches));
    pairs = 0;
    for (int row = 0; row < ROWS; row++) begin
      axi_read(REG_ROW_PAIRS + 12'(4 * row), value);
      if (one_row && value != ((row == 0) ? rays_in : 0))
        fail($sformatf("%s: ROW%0d_PAIRS reads %0d, expected %0d", what, row, value, (row == 0) ? rays_in : 0));
      pairs += value;
    end
    if (pairs != rays_in)
      fail($sformatf("%s: the rows took %0d pairs for %0d rays", what, pairs, rays_in));
    expect_register(REG_STATUS, 32'h2, {what, ": STATUS"});
    expect_register(REG_CTRL, 32'h1, {what, ": CTRL"});
  endtask

  // DIRECTED RAYS
  // One ray at a time to its hit. The ray must take the slot given in row 0, and be fetched exactly when it
  // allocates.
  string leaf_name [int];
  int leaf_sent [int];

  task automatic send_one(input int leaf, input int slot, input bit allocated);
    send_t entry;
    int fetched;
    int number;
    number = leaf_sent.exists(leaf) ? leaf_sent[leaf] : 0;
    leaf_sent[leaf] = number + 1;
    entry.request = ray_request[leaf_ray(leaf, number)];
    entry.expected = ray_hit[leaf_ray(leaf, number)];
    entry.leaf = leaf;
    entry.not_before = 0;
    fetched = fetch_log.size();
    decisions.delete();
    send_queue.push_back(entry);
    wait_idle(RAY_TIMEOUT, {"ray on ", leaf_name[leaf]});
    cycles(16);

    if (decisions.size() != 1)
      fail($sformatf("ray on %s: %0d decisions", leaf_name[leaf], decisions.size()));
    else if (decisions[0].slot != slot || decisions[0].allocated != allocated)
      fail($sformatf("ray on %s: slot %0d of row %0d (%s), expected slot %0d of row 0 (%s)", leaf_name[leaf],
                     decisions[0].slot % SLOTS_PER_ROW, decisions[0].slot / SLOTS_PER_ROW,
                     decisions[0].allocated ? "allocated" : "matched", slot, allocated ? "allocated" : "matched"));
    if (fetch_log.size() != fetched + int'(allocated))
      fail($sformatf("ray on %s: %0d fetches, expected %0d", leaf_name[leaf], fetch_log.size() - fetched,
                     int'(allocated)));
    else if (allocated && fetch_log[fetched] != leaf)
      fail($sformatf("ray on %s: fetch of %06h", leaf_name[leaf], leaf_pointer[fetch_log[fetched]]));
    if (decisions.size() > 0)
      $display("edge %0d: ray on %s (%06h): slot %0d of row %0d, %0d fetched, hit returned", cycle, leaf_name[leaf],
               leaf_pointer[leaf], decisions[0].slot % SLOTS_PER_ROW, decisions[0].slot / SLOTS_PER_ROW,
               fetch_log.size() - fetched);
  endtask

  // CASE A
  // After an idle invalidate both slots are free with their old tags. The ray on B takes slot 0, and the next ray,
  // on A or on the new leaf C, takes slot 1, whose tag still reads B.
  task automatic case_invalidate(input bit new_leaf);
    int second;
    second = new_leaf ? 2 : 0;
    send_one(0, 0, 1'b1);
    send_one(1, 1, 1'b1);
    check_counters("before the invalidate", 1'b1, 0);
    invalidate();
    $display("edge %0d: invalidate answered", cycle);
    cycles(16);
    send_one(1, 0, 1'b1);
    send_one(second, 1, 1'b1);
    cycles(64);
    send_one(1, 0, 1'b0);
    send_one(second, 1, 1'b0);
    check_counters("after the invalidate", 1'b1, 0);
  endtask

  // CASE B
  // After a core reset every slot is free with its old tag. C takes slot 0, A slot 1, and D slot 2, whose tag
  // still reads C.
  task automatic case_core_reset();
    send_one(0, 0, 1'b1);
    send_one(1, 1, 1'b1);
    send_one(2, 2, 1'b1);
    check_counters("before the core reset", 1'b1, 0);
    core_reset(CORE_RESET_MIN);
    $display("edge %0d: core reset released", cycle);
    send_one(2, 0, 1'b1);
    send_one(0, 1, 1'b1);
    send_one(3, 2, 1'b1);
    cycles(64);
    send_one(2, 0, 1'b0);
    send_one(0, 1, 1'b0);
    send_one(3, 2, 1'b0);
    check_counters("after the core reset", 1'b1, 0);
  endtask

  // RANDOM TRAFFIC
  // Bursts over a random pool of leaves, with gaps that leave the lookup stage idle after decisions, and now and
  // then an invalidate or a core reset in the middle of a burst or between bursts.
  task automatic random_burst(input int count, input int pool_size);
    int pool [$];
    int order [$];
    longint at;
    for (int leaf = 0; leaf < leaves; leaf++)
      order.push_back(leaf);
    order.shuffle();
    for (int n = 0; n < pool_size; n++)
      pool.push_back(order[n]);
    at = cycle;
    for (int n = 0; n < count; n++) begin
      send_t entry;
      int leaf;
      int ray;
      leaf = pool[random_below(pool.size())];
      ray = leaf_ray(leaf, random_below(leaf_rays[leaf].size()));
      at += chance(20) ? random_below(60) : random_below(3);
      entry.request = ray_request[ray];
      entry.expected = ray_hit[ray];
      entry.leaf = leaf;
      entry.not_before = at;
      send_queue.push_back(entry);
    end
  endtask

  task automatic case_random(input int phases);
    for (int phase = 0; phase < phases; phase++) begin
      int pick;
      hit_ready_percent = 40 + random_below(61);
      l1_ready_percent = 40 + random_below(61);
      l1_latency = 2 + random_below(60);
      l1_latency_spread = random_below(20);
      l1_gap_percent = random_below(40);
      decisions.delete();
      random_burst(1 + random_below(64), chance(50) ? 1 + random_below(4) : 1 + random_below(leaves));
      pick = random_below(100);
      cycles(random_below(400));
      if (pick < 30)
        invalidate();
      else if (pick < 45)
        core_reset(CORE_RESET_MIN + random_below(5));
      wait_idle(PHASE_TIMEOUT, $sformatf("random phase %0d", phase));
      cycles(24);
      check_counters($sformatf("random phase %0d", phase), 1'b0, -1);
      if (chance(25))
        invalidate();
    end
  endtask

  // MAIN
  initial begin
    int phases;
    int seed;
    int total;
    for (int tag = 0; tag < 256; tag++)
      tag_busy[tag] = 1'b0;
    void'($value$plusargs("case=%s", case_name));
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("cases=%s", case_folder));
    if ($value$plusargs("seed=%d", seed) && seed != 0)
      rng_state = seed;
    phases = 40;
    void'($value$plusargs("phases=%d", phases));

    if (case_name == "random")
      load_set("random", ARRAY_RANDOM_RAYS, ARRAY_RANDOM_LEAVES);
    else
      load_set("alternating", ARRAY_ALTERNATING_RAYS, ARRAY_ALTERNATING_LEAVES);
    leaf_name[0] = "A";
    leaf_name[1] = "B";
    leaf_name[2] = "C";
    leaf_name[3] = "D";

    // Both resets at power-up
    cycles(8);
    #(DRIVE_NS);
    aresetn = 1'b1;
    while (reset_hold > 0 || !rst_n)
      cycles(1);
    cycles(PORTS_OPEN + 4);
    expect_register(REG_LANES, LANES, "LANES");

    case (case_name)
      "invalidate": case_invalidate(1'b0);
      "invalidate_new_leaf": case_invalidate(1'b1);
      "core_reset": case_core_reset();
      "random": case_random(phases);
      default: $fatal(1, "no case named %s", case_name);
    endcase

    cycles(64);
    total = errors;
    for (int port = 0; port < 4; port++)
      total += port_errors[port];
    if (total != 0)
      $fatal(1, "case %s, LANES %0d: %0d bench errors", case_name, LANES, total);
    $display("END case %s, LANES %0d: %0d rays, %0d hits, %0d copies, %0d reused slots, %0d core resets, %0d cycles",
             case_name, LANES, rays_total, hits_total, copies_total, reuses_total, resets, cycle);
    $finish;
  end

endmodule
