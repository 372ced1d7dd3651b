// Intersection array: control column, seven SRAMs and sixteen tiles in four rows of four.
module isect_array
  import isect_pkg::*;
(
  // CLOCK AND RESETS
  input  logic                   clk,
  input  logic                   clk_div_phase,
  input  logic                   rst_n,
  input  logic                   aresetn,

  // REQUEST
  input  logic                   req_valid,
  output logic                   req_ready,
  input  logic [REQ_W-1:0]       req_data,

  // HIT RETURN
  output logic                   hit_valid,
  input  logic                   hit_ready,
  output logic [HIT_W-1:0]       hit_data,

  // L1 READ
  output logic                   l1_req_valid,
  input  logic                   l1_req_ready,
  output logic [LEAF_W-1:0]      l1_req_leaf,
  input  logic                   l1_rsp_valid,
  output logic                   l1_rsp_ready,
  input  logic [PRIM_W-1:0]      l1_rsp_data,

  // AXI4-LITE
  input  logic                   axi_awvalid,
  output logic                   axi_awready,
  input  logic [AXI_ADDR_W-1:0]  axi_awaddr,
  input  logic                   axi_wvalid,
  output logic                   axi_wready,
  input  logic [AXI_DATA_W-1:0]  axi_wdata,
  input  logic [3:0]             axi_wstrb,
  output logic                   axi_bvalid,
  input  logic                   axi_bready,
  output logic [1:0]             axi_bresp,
  input  logic                   axi_arvalid,
  output logic                   axi_arready,
  input  logic [AXI_ADDR_W-1:0]  axi_araddr,
  output logic                   axi_rvalid,
  input  logic                   axi_rready,
  output logic [AXI_DATA_W-1:0]  axi_rdata,
  output logic [1:0]             axi_rresp,

  // TEST
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_PORTS-1:0]  scan_in,
  output logic [SCAN_PORTS-1:0]  scan_out
);

  localparam int TILES = ROWS * COLS;

  // CORE RESET COPIES
  localparam int RESET_COLUMN = 0;              // configuration and the top's own flops
  localparam int RESET_INTAKE = 1;
  localparam int RESET_DIRECTORY = 2;
  localparam int RESET_LISTS = 3;
  localparam int RESET_DISPATCH = 4;
  localparam int RESET_RETURN = 5;
  localparam int RESET_COPIES = 6;

  // CLOCKS AND RESETS
  logic                          clk_axi;
  logic [RESET_COPIES-1:0]       core_reset;
  logic [TILES-1:0]              tile_rst_n;
  logic                          ports_opening;

  // CONFIGURATION
  logic                          ctrl_enable;
  logic                          leaf_invalidate;
  logic                          status_idle;
  logic [9:0]                    rays_held;

  // INTAKE AND DIRECTORY
  logic                          lookup_valid;
  logic                          lookup_ready;
  logic [LEAF_W-1:0]             lookup_leaf;
  logic [TAG_W-1:0]              lookup_tag;
  logic [ENTRY_W-1:0]            lookup_entry;
  logic                          link_valid;
  logic                          link_ready;
  logic [ENTRY_W-1:0]            link_entry;
  logic [TAG_W-1:0]              link_tag;
  logic [SLOT_W-1:0]             link_slot;
  logic [SLOTS-1:0]              slot_resident;
  logic [SLOTS-1:0][LEAF_W-1:0]  slot_leaf;
  logic                          splice_valid;
  logic [SLOT_W-1:0]             splice_slot;
  logic                          release_valid;
  logic [SLOT_W-1:0]             release_slot;

  // RAY STORE
  logic                          ray_write;
  logic [ENTRY_W-1:0]            ray_entry;
  logic [255:0]                  ray_data;
  logic                          label_write;
  logic [ENTRY_W-1:0]            label_entry;
  logic [31:0]                   label_data;
  logic                          store_read_now;
  logic                          store_read_next;
  logic [ENTRY_W-1:0]            store_read_entry;
  logic [255:0]                  read_ray;
  logic [31:0]                   read_label;

  // DISPATCH
  logic [ROWS-1:0]               row_ready;
  logic [ROWS-1:0][ENTRY_W-1:0]  row_head;
  logic [ROWS-1:0]               return_space;
  logic                          pop_valid;
  logic [1:0]                    pop_row;
  logic                          label_valid;
  logic [1:0]                    label_row;
  logic [TAG_W-1:0]              label_tag;
  logic [2:0]                    label_slot;
  logic [ROWS-1:0]               leaf_read;
  logic [ROWS-1:0]               leaf_read_next;
  logic [ROWS-1:0][5:0]          leaf_read_address;
  logic [ROWS-1:0][PRIM_W-1:0]   leaf_data;
  logic [ROWS-1:0]               fill_write;
  logic [5:0]                    fill_address;
  logic [PRIM_W-1:0]             fill_data;

  // EVENTS
  logic                          ray_accepted;
  logic                          hit_sent;
  logic                          leaf_fetched;
  logic                          copy_fetched;
  logic [ROWS-1:0]               row_pair;
  logic                          stray_beat;
  logic                          fetch_idle;
  logic                          return_idle;

  // TILE ROWS
  // Row r's stream runs from stream_valid[r][0] (the dispatcher) east through columns 0 to 3, and its chain from
  // chain_valid[r][COLS] (a constant miss) west to chain_valid[r][0], which goes to the hit return.
  logic [ROWS-1:0][COLS:0]               stream_valid;
  logic [ROWS-1:0][COLS:0]               stream_first;
  logic [ROWS-1:0][COLS:0][BEAT_W-1:0]   stream_data;
  logic [ROWS-1:0][COLS:0]               chain_valid;
  logic [ROWS-1:0][COLS:0][CHAIN_W-1:0]  chain_data;
  logic [ROWS-1:0]                       row_stream_valid;
  logic [ROWS-1:0]                       row_stream_first;
  logic [ROWS-1:0][BEAT_W-1:0]           row_stream_data;
  logic [ROWS-1:0]                       row_chain_valid;
  logic [ROWS-1:0][CHAIN_W-1:0]          row_chain_data;
  logic [TILES-1:0][TILE_SCAN_CHAINS-1:0] tile_scan_in;
  logic [TILES-1:0][TILE_SCAN_CHAINS-1:0] tile_scan_out;

  // CLOCKS AND RESETS
  clk_div u_clk_div (
    .clk          (clk),
    .clk_div_phase(clk_div_phase),
    .test_mode    (test_mode),
    .clk_axi      (clk_axi)
  );

  reset_pipe #(
    .COPIES(RESET_COPIES)
  ) u_reset_pipe (
    .clk          (clk),
    .rst_n        (rst_n),
    .core_reset   (core_reset),
    .tile_rst_n   (tile_rst_n),
    .ports_opening(ports_opening)
  );

  // CONFIGURATION
  cfg_regs u_cfg_regs (
    .clk_axi        (clk_axi),
    .aresetn        (aresetn),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .clk            (clk),
    .core_reset     (core_reset[RESET_COLUMN]),
    .ctrl_enable    (ctrl_enable),
    .leaf_invalidate(leaf_invalidate),
    .ev_ray_in      (ray_accepted),
    .ev_hit_out     (hit_sent),
    .ev_leaf_fetch  (leaf_fetched),
    .ev_copy_fetch  (copy_fetched),
    .ev_row_pair    (row_pair),
    .ev_stray_beat  (stray_beat),
    .status_idle    (status_idle),
    .scan_en        (scan_en)
  );

  // A ray is held from its request until its hit word leaves.
  always_ff @(posedge clk) begin
    if (core_reset[RESET_COLUMN]) begin
      rays_held <= '0;
      status_idle <= 1'b1;
    end else begin
      rays_held <= rays_held + 10'(ray_accepted) - 10'(hit_sent);
      status_idle <= (rays_held == '0) & fetch_idle & return_idle;
    end
  end

  // REQUEST INTAKE
  req_intake u_req_intake (
    .clk            (clk),
    .reset          (core_reset[RESET_INTAKE]),
    .scan_en        (scan_en),
    .ports_opening  (ports_opening),
    .ctrl_enable    (ctrl_enable),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_data       (req_data),
    .store_read_now (store_read_now),
    .store_read_next(store_read_next),
    .ray_write      (ray_write),
    .ray_entry      (ray_entry),
    .ray_data       (ray_data),
    .entry_release  (store_read_now),
    .entry_released (store_read_entry),
    .lookup_valid   (lookup_valid),
    .lookup_ready   (lookup_ready),
    .lookup_leaf    (lookup_leaf),
    .lookup_tag     (lookup_tag),
    .lookup_entry   (lookup_entry),
    .ray_accepted   (ray_accepted)
  );

  // LEAF DIRECTORY
  leaf_dir u_leaf_dir (
    .clk            (clk),
    .reset          (core_reset[RESET_DIRECTORY]),
    .scan_en        (scan_en),
    .ports_opening  (ports_opening),
    .leaf_invalidate(leaf_invalidate),
    .lookup_valid   (lookup_valid),
    .lookup_ready   (lookup_ready),
    .lookup_leaf    (lookup_leaf),
    .lookup_tag     (lookup_tag),
    .lookup_entry   (lookup_entry),
    .link_valid     (link_valid),
    .link_ready     (link_ready),
    .link_entry     (link_entry),
    .link_tag       (link_tag),
    .link_slot      (link_slot),
    .slot_resident  (slot_resident),
    .slot_leaf      (slot_leaf),
    .splice_valid   (splice_valid),
    .splice_slot    (splice_slot),
    .release_valid  (release_valid),
    .release_slot   (release_slot),
    .pop_valid      (pop_valid),
    .pop_row        (pop_row),
    .l1_req_valid   (l1_req_valid),
    .l1_req_ready   (l1_req_ready),
    .l1_req_leaf    (l1_req_leaf),
    .l1_rsp_valid   (l1_rsp_valid),
    .l1_rsp_ready   (l1_rsp_ready),
    .l1_rsp_data    (l1_rsp_data),
    .leaf_read_now  (leaf_read),
    .leaf_read_next (leaf_read_next),
    .fill_write     (fill_write),
    .fill_address   (fill_address),
    .fill_data      (fill_data),
    .leaf_fetched   (leaf_fetched),
    .copy_fetched   (copy_fetched),
    .stray_beat     (stray_beat),
    .fetch_idle     (fetch_idle)
  );

  // RAY LISTS
  ray_lists u_ray_lists (
    .clk           (clk),
    .reset         (core_reset[RESET_LISTS]),
    .scan_en       (scan_en),
    .link_valid    (link_valid),
    .link_ready    (link_ready),
    .link_entry    (link_entry),
    .link_tag      (link_tag),
    .link_slot     (link_slot),
    .slot_resident (slot_resident),
    .splice_valid  (splice_valid),
    .splice_slot   (splice_slot),
    .store_read_now(store_read_now),
    .label_write   (label_write),
    .label_entry   (label_entry),
    .label_data    (label_data),
    .pop_valid     (pop_valid),
    .pop_row       (pop_row),
    .row_ready     (row_ready),
    .row_head      (row_head)
  );

  // RAY STORE
  ray_store u_ray_store (
    .clk        (clk),
    .scan_en    (scan_en),
    .read       (store_read_now),
    .read_entry (store_read_entry),
    .read_ray   (read_ray),
    .read_label (read_label),
    .ray_write  (ray_write),
    .ray_entry  (ray_entry),
    .ray_data   (ray_data),
    .label_write(label_write),
    .label_entry(label_entry),
    .label_data (label_data)
  );

  // DISPATCH
  dispatcher u_dispatcher (
    .clk              (clk),
    .reset            (core_reset[RESET_DISPATCH]),
    .scan_en          (scan_en),
    .row_ready        (row_ready),
    .row_head         (row_head),
    .return_space     (return_space),
    .pop_valid        (pop_valid),
    .pop_row          (pop_row),
    .store_read_now   (store_read_now),
    .store_read_next  (store_read_next),
    .store_read_entry (store_read_entry),
    .read_ray         (read_ray),
    .read_label       (read_label),
    .label_valid      (label_valid),
    .label_row        (label_row),
    .label_tag        (label_tag),
    .label_slot       (label_slot),
    .leaf_read        (leaf_read),
    .leaf_read_next   (leaf_read_next),
    .leaf_read_address(leaf_read_address),
    .leaf_data        (leaf_data),
    .stream_valid     (row_stream_valid),
    .stream_first     (row_stream_first),
    .stream_data      (row_stream_data),
    .row_pair         (row_pair)
  );

  // LEAF BUFFERS
  for (genvar r = 0; r < ROWS; r++) begin : g_leaf_buffer
    leaf_buffer u_leaf_buffer (
      .clk          (clk),
      .scan_en      (scan_en),
      .read         (leaf_read[r]),
      .read_address (leaf_read_address[r]),
      .read_data    (leaf_data[r]),
      .write        (fill_write[r]),
      .write_address(fill_address),
      .write_data   (fill_data)
    );
  end

  // HIT RETURN
  hit_return u_hit_return (
    .clk          (clk),
    .reset        (core_reset[RESET_RETURN]),
    .scan_en      (scan_en),
    .ports_opening(ports_opening),
    .start_valid  (pop_valid),
    .start_row    (pop_row),
    .return_space (return_space),
    .label_valid  (label_valid),
    .label_row    (label_row),
    .label_tag    (label_tag),
    .label_slot   (label_slot),
    .chain_valid  (row_chain_valid),
    .chain_data   (row_chain_data),
    .slot_leaf    (slot_leaf),
    .release_valid(release_valid),
    .release_slot (release_slot),
    .hit_valid    (hit_valid),
    .hit_ready    (hit_ready),
    .hit_data     (hit_data),
    .hit_sent     (hit_sent),
    .return_idle  (return_idle)
  );

  // TILE ROWS
  for (genvar r = 0; r < ROWS; r++) begin : g_row_ends
    assign stream_valid[r][0] = row_stream_valid[r];
    assign stream_first[r][0] = row_stream_first[r];
    assign stream_data[r][0] = row_stream_data[r];
    assign chain_valid[r][COLS] = 1'b0;
    assign chain_data[r][COLS] = CHAIN_MISS;
    assign row_chain_valid[r] = chain_valid[r][0];
    assign row_chain_data[r] = chain_data[r][0];
  end

  // SCAN
  // The chains are stitched in the layout. Tile t = 4 * row + col owns its slice of the ports, and the control
  // column's own chains, the last TOP_SCAN_CHAINS ports, are tied low here.
  assign tile_scan_in = scan_in[TILES * TILE_SCAN_CHAINS-1:0];
  assign scan_out = {{TOP_SCAN_CHAINS{1'b0}}, tile_scan_out};

`ifndef SYNTHESIS
  // CHECKS
  // Every entry that dispatch reads holds both halves of the ray, written since the entry was last read.
  logic [RAY_ENTRIES-1:0] ray_written;
  logic [RAY_ENTRIES-1:0] label_written;
  logic [ROWS-1:0]        leaf_read_expected;

  always_ff @(posedge clk) begin
    if (core_reset[RESET_COLUMN] !== 1'b0) begin
      ray_written <= '0;
      label_written <= '0;
      leaf_read_expected <= '0;
    end else begin
      leaf_read_expected <= leaf_read_next;
      if (ray_write && !store_read_now)
        ray_written[ray_entry] <= 1'b1;
      if (label_write && !store_read_now)
        label_written[label_entry] <= 1'b1;
      if (store_read_now) begin
        ray_written[store_read_entry] <= 1'b0;
        label_written[store_read_entry] <= 1'b0;
      end
    end
  end

  read_after_write: assert property (@(posedge clk) disable iff (core_reset[RESET_COLUMN] !== 1'b0)
                                     store_read_now |-> ray_written[store_read_entry] && label_written[store_read_entry]);
  label_after_ray: assert property (@(posedge clk) disable iff (core_reset[RESET_COLUMN] !== 1'b0)
                                    label_write |-> ray_written[label_entry]);
  leaf_reads_announced: assert property (@(posedge clk) disable iff (core_reset[RESET_COLUMN] !== 1'b0)
                                         leaf_read == leaf_read_expected);
`endif

  // TILES
  isect_tile u_tile_r0c0 (
    .clk             (clk),
    .rst_n           (tile_rst_n[0]),
    .scan_en         (scan_en),
    .scan_in         (tile_scan_in[0]),
    .scan_out        (tile_scan_out[0]),
    .stream_in_valid (stream_valid[0][0]),
    .stream_in_first (stream_first[0][0]),
    .stream_in_data  (stream_data[0][0]),
    .stream_out_valid(stream_valid[0][1]),
    .stream_out_first(stream_first[0][1]),
    .stream_out_data (stream_data[0][1]),
    .chain_in_valid  (chain_valid[0][1]),
    .chain_in_data   (chain_data[0][1]),
    .chain_out_valid (chain_valid[0][0]),
    .chain_out_data  (chain_data[0][0])
  );

  isect_tile u_tile_r0c1 (
    .clk             (clk),
    .rst_n           (tile_rst_n[1]),
    .scan_en         (scan_en),
    .scan_in         (tile_scan_in[1]),
    .scan_out        (tile_scan_out[1]),
    .stream_in_valid (stream_valid[0][1]),
    .stream_in_first (stream_first[0][1]),
    .stream_in_data  (stream_data[0][1]),
    .stream_out_valid(stream_valid[0][2]),
    .stream_out_first(stream_first[0][2]),
    .stream_out_data (stream_data[0][2]),
    .chain_in_valid  (chain_valid[0][2]),
    .chain_in_data   (chain_data[0][2]),
    .chain_out_valid (chain_valid[0][1]),
    .chain_out_data  (chain_data[0][1])
  );

  isect_tile u_tile_r0c2 (
    .clk             (clk),
    .rst_n           (tile_rst_n[2]),
    .scan_en         (scan_en),
    .scan_in         (tile_scan_in[2]),
    .scan_out        (tile_scan_out[2]),
    .stream_in_valid (stream_valid[0][2]),
    .stream_in_first (stream_first[0][2]),
    .stream_in_data  (stream_data[0][2]),
    .stream_out_valid(stream_valid[0][3]),
    .stream_out_first(stream_first[0][3]),
    .stream_out_data (stream_data[0][3]),
    .chain_in_valid  (chain_valid[0][3]),
    .chain_in_data   (chain_data[0][3]),
    .chain_out_valid (chain_valid[0][2]),
    .chain_out_data  (chain_data[0][2])
  );

  isect_tile u_tile_r0c3 (
    .clk             (clk),
    .rst_n           (tile_rst_n[3]),
    .scan_en         (scan_en),
    .scan_in         (tile_scan_in[3]),
    .scan_out        (tile_scan_out[3]),
    .stream_in_valid (stream_valid[0][3]),
    .stream_in_first (stream_first[0][3]),
    .stream_in_data  (stream_data[0][3]),
    .stream_out_valid(stream_valid[0][4]),
    .stream_out_first(stream_first[0][4]),
    .stream_out_data (stream_data[0][4]),
    .chain_in_valid  (chain_valid[0][4]),
    .chain_in_data   (chain_data[0][4]),
    .chain_out_valid (chain_valid[0][3]),
    .chain_out_data  (chain_data[0][3])
  );

  isect_tile u_tile_r1c0 (
    .clk             (clk),
    .rst_n           (tile_rst_n[4]),
    .scan_en         (scan_en),
    .scan_in         (tile_scan_in[4]),
    .scan_out        (tile_scan_out[4]),
    .stream_in_valid (stream_valid[1][0]),
    .stream_in_first (stream_first[1][0]),
    .stream_in_data  (stream_data[1][0]),
    .stream_out_valid(stream_valid[1][1]),
    .stream_out_first(stream_first[1][1]),
    .stream_out_data (stream_data[1][1]),
    .chain_in_valid  (chain_valid[1][1]),
    .chain_in_data   (chain_data[1][1]),
    .chain_out_valid (chain_valid[1][0]),
    .chain_out_data  (chain_data[1][0])
  );

  isect_tile u_tile_r1c1 (
    .clk             (clk),
    .rst_n           (tile_rst_n[5]),
    .scan_en         (scan_en),
    .scan_in         (tile_scan_in[5]),
    .scan_out        (tile_scan_out[5]),
    .stream_in_valid (stream_valid[1][1]),
    .stream_in_first (stream_first[1][1]),
    .stream_in_data  (stream_data[1][1]),
    .stream_out_valid(stream_valid[1][2]),
    .stream_out_first(stream_first[1][2]),
    .stream_out_data (stream_data[1][2]),
    .chain_in_valid  (chain_valid[1][2]),
    .chain_in_data   (chain_data[1][2]),
    .chain_out_valid (chain_valid[1][1]),
    .chain_out_data  (chain_data[1][1])
  );

  isect_tile u_tile_r1c2 (
    .clk             (clk),
    .rst_n           (tile_rst_n[6]),
    .scan_en         (scan_en),
    .scan_in         (tile_scan_in[6]),
    .scan_out        (tile_scan_out[6]),
    .stream_in_valid (stream_valid[1][2]),
    .stream_in_first (stream_first[1][2]),
    .stream_in_data  (stream_data[1][2]),
    .stream_out_valid(stream_valid[1][3]),
    .stream_out_first(stream_first[1][3]),
    .stream_out_data (stream_data[1][3]),
    .chain_in_valid  (chain_valid[1][3]),
    .chain_in_data   (chain_data[1][3]),
    .chain_out_valid (chain_valid[1][2]),
    .chain_out_data  (chain_data[1][2])
  );

  isect_tile u_tile_r1c3 (
    .clk             (clk),
    .rst_n           (tile_rst_n[7]),
    .scan_en         (scan_en),
    .scan_in         (tile_scan_in[7]),
    .scan_out        (tile_scan_out[7]),
    .stream_in_valid (stream_valid[1][3]),
    .stream_in_first (stream_first[1][3]),
    .stream_in_data  (stream_data[1][3]),
    .stream_out_valid(stream_valid[1][4]),
    .stream_out_first(stream_first[1][4]),
    .stream_out_data (stream_data[1][4]),
    .chain_in_valid  (chain_valid[1][4]),
    .chain_in_data   (chain_data[1][4]),
    .chain_out_valid (chain_valid[1][3]),
    .chain_out_data  (chain_data[1][3])
  );

  isect_tile u_tile_r2c0 (
    .clk             (clk),
    .rst_n           (tile_rst_n[8]),
    .scan_en         (scan_en),
    .scan_in         (tile_scan_in[8]),
    .scan_out        (tile_scan_out[8]),
    .stream_in_valid (stream_valid[2][0]),
    .stream_in_first (stream_first[2][0]),
    .stream_in_data  (stream_data[2][0]),
    .stream_out_valid(stream_valid[2][1]),
    .stream_out_first(stream_first[2][1]),
    .stream_out_data (stream_data[2][1]),
    .chain_in_valid  (chain_valid[2][1]),
    .chain_in_data   (chain_data[2][1]),
    .chain_out_valid (chain_valid[2][0]),
    .chain_out_data  (chain_data[2][0])
  );

  isect_tile u_tile_r2c1 (
    .clk             (clk),
    .rst_n           (tile_rst_n[9]),
    .scan_en         (scan_en),
    .scan_in         (tile_scan_in[9]),
    .scan_out        (tile_scan_out[9]),
    .stream_in_valid (stream_valid[2][1]),
    .stream_in_first (stream_first[2][1]),
    .stream_in_data  (stream_data[2][1]),
    .stream_out_valid(stream_valid[2][2]),
    .stream_out_first(stream_first[2][2]),
    .stream_out_data (stream_data[2][2]),
    .chain_in_valid  (chain_valid[2][2]),
    .chain_in_data   (chain_data[2][2]),
    .chain_out_valid (chain_valid[2][1]),
    .chain_out_data  (chain_data[2][1])
  );

  isect_tile u_tile_r2c2 (
    .clk             (clk),
    .rst_n           (tile_rst_n[10]),
    .scan_en         (scan_en),
    .scan_in         (tile_scan_in[10]),
    .scan_out        (tile_scan_out[10]),
    .stream_in_valid (stream_valid[2][2]),
    .stream_in_first (stream_first[2][2]),
    .stream_in_data  (stream_data[2][2]),
    .stream_out_valid(stream_valid[2][3]),
    .stream_out_first(stream_first[2][3]),
    .stream_out_data (stream_data[2][3]),
    .chain_in_valid  (chain_valid[2][3]),
    .chain_in_data   (chain_data[2][3]),
    .chain_out_valid (chain_valid[2][2]),
    .chain_out_data  (chain_data[2][2])
  );

  isect_tile u_tile_r2c3 (
    .clk             (clk),
    .rst_n           (tile_rst_n[11]),
    .scan_en         (scan_en),
    .scan_in         (tile_scan_in[11]),
    .scan_out        (tile_scan_out[11]),
    .stream_in_valid (stream_valid[2][3]),
    .stream_in_first (stream_first[2][3]),
    .stream_in_data  (stream_data[2][3]),
    .stream_out_valid(stream_valid[2][4]),
    .stream_out_first(stream_first[2][4]),
    .stream_out_data (stream_data[2][4]),
    .chain_in_valid  (chain_valid[2][4]),
    .chain_in_data   (chain_data[2][4]),
    .chain_out_valid (chain_valid[2][3]),
    .chain_out_data  (chain_data[2][3])
  );

  isect_tile u_tile_r3c0 (
    .clk             (clk),
    .rst_n           (tile_rst_n[12]),
    .scan_en         (scan_en),
    .scan_in         (tile_scan_in[12]),
    .scan_out        (tile_scan_out[12]),
    .stream_in_valid (stream_valid[3][0]),
    .stream_in_first (stream_first[3][0]),
    .stream_in_data  (stream_data[3][0]),
    .stream_out_valid(stream_valid[3][1]),
    .stream_out_first(stream_first[3][1]),
    .stream_out_data (stream_data[3][1]),
    .chain_in_valid  (chain_valid[3][1]),
    .chain_in_data   (chain_data[3][1]),
    .chain_out_valid (chain_valid[3][0]),
    .chain_out_data  (chain_data[3][0])
  );

  isect_tile u_tile_r3c1 (
    .clk             (clk),
    .rst_n           (tile_rst_n[13]),
    .scan_en         (scan_en),
    .scan_in         (tile_scan_in[13]),
    .scan_out        (tile_scan_out[13]),
    .stream_in_valid (stream_valid[3][1]),
    .stream_in_first (stream_first[3][1]),
    .stream_in_data  (stream_data[3][1]),
    .stream_out_valid(stream_valid[3][2]),
    .stream_out_first(stream_first[3][2]),
    .stream_out_data (stream_data[3][2]),
    .chain_in_valid  (chain_valid[3][2]),
    .chain_in_data   (chain_data[3][2]),
    .chain_out_valid (chain_valid[3][1]),
    .chain_out_data  (chain_data[3][1])
  );

  isect_tile u_tile_r3c2 (
    .clk             (clk),
    .rst_n           (tile_rst_n[14]),
    .scan_en         (scan_en),
    .scan_in         (tile_scan_in[14]),
    .scan_out        (tile_scan_out[14]),
    .stream_in_valid (stream_valid[3][2]),
    .stream_in_first (stream_first[3][2]),
    .stream_in_data  (stream_data[3][2]),
    .stream_out_valid(stream_valid[3][3]),
    .stream_out_first(stream_first[3][3]),
    .stream_out_data (stream_data[3][3]),
    .chain_in_valid  (chain_valid[3][3]),
    .chain_in_data   (chain_data[3][3]),
    .chain_out_valid (chain_valid[3][2]),
    .chain_out_data  (chain_data[3][2])
  );

  isect_tile u_tile_r3c3 (
    .clk             (clk),
    .rst_n           (tile_rst_n[15]),
    .scan_en         (scan_en),
    .scan_in         (tile_scan_in[15]),
    .scan_out        (tile_scan_out[15]),
    .stream_in_valid (stream_valid[3][3]),
    .stream_in_first (stream_first[3][3]),
    .stream_in_data  (stream_data[3][3]),
    .stream_out_valid(stream_valid[3][4]),
    .stream_out_first(stream_first[3][4]),
    .stream_out_data (stream_data[3][4]),
    .chain_in_valid  (chain_valid[3][4]),
    .chain_in_data   (chain_data[3][4]),
    .chain_out_valid (chain_valid[3][3]),
    .chain_out_data  (chain_data[3][3])
  );

endmodule
