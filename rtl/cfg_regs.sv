// AXI4-Lite configuration registers and event counters of the intersection array.
module cfg_regs
  import isect_pkg::*;
(
  // AXI4-LITE SIDE
  input  logic                  clk_axi,
  input  logic                  aresetn,
  input  logic                  axi_awvalid,
  output logic                  axi_awready,
  input  logic [AXI_ADDR_W-1:0] axi_awaddr,
  input  logic                  axi_wvalid,
  output logic                  axi_wready,
  input  logic [AXI_DATA_W-1:0] axi_wdata,
  input  logic [3:0]            axi_wstrb,
  output logic                  axi_bvalid,
  input  logic                  axi_bready,
  output logic [1:0]            axi_bresp,
  input  logic                  axi_arvalid,
  output logic                  axi_arready,
  input  logic [AXI_ADDR_W-1:0] axi_araddr,
  output logic                  axi_rvalid,
  input  logic                  axi_rready,
  output logic [AXI_DATA_W-1:0] axi_rdata,
  output logic [1:0]            axi_rresp,

  // CORE SIDE
  input  logic                  clk,
  input  logic                  core_reset,
  output logic                  ctrl_enable,
  output logic                  leaf_invalidate,
  input  logic                  ev_ray_in,
  input  logic                  ev_hit_out,
  input  logic                  ev_leaf_fetch,
  input  logic                  ev_copy_fetch,
  input  logic [ROWS-1:0]       ev_row_pair,
  input  logic                  ev_stray_beat,
  input  logic                  status_idle,

  // TEST
  input  logic                  scan_en
);

  localparam int WORD_W = AXI_ADDR_W - 2;

  // REGISTER MAP
  localparam logic [WORD_W-1:0] WORD_ID = 10'h000;
  localparam logic [WORD_W-1:0] WORD_LANES = 10'h001;
  localparam logic [WORD_W-1:0] WORD_CTRL = 10'h002;
  localparam logic [WORD_W-1:0] WORD_STATUS = 10'h003;
  localparam logic [WORD_W-1:0] WORD_RAYS_IN = 10'h004;
  localparam logic [WORD_W-1:0] WORD_HITS_OUT = 10'h005;
  localparam logic [WORD_W-1:0] WORD_LEAF_FETCHES = 10'h006;
  localparam logic [WORD_W-1:0] WORD_COPY_FETCHES = 10'h007;
  localparam logic [WORD_W-1:0] WORD_ROW_PAIRS = 10'h008;    // rows 0 to 3 at 8 to 11

  localparam logic [31:0] ID_VALUE = 32'h4953_4131;          // "ISA1"
  localparam int COUNTERS = 4 + ROWS;

  // Each request to the core side is a level held until its acknowledge, which the core side copies from it one core
  // cycle later. The core side thus changes what this side samples only at core edges between clk_axi edges.

  logic write_ready;            // awready and wready
  logic write_request;          // to the core side, until write_ack
  logic write_invalidate;       // CTRL.INVALIDATE written as 1
  logic write_clear_stray;      // STATUS.STRAY_BEAT written as 1
  logic write_response;         // bvalid
  logic write_ack;
  logic write_accept;
  logic [WORD_W-1:0] write_word;

  logic read_ready;             // arready
  logic read_request;           // to the core side, until read_ack
  logic [WORD_W-1:0] read_word;
  logic [31:0] read_data;       // AXI4-Lite side
  logic read_response;          // rvalid
  logic read_ack;
  logic read_accept;
  logic [31:0] core_read_data;  // core side, loaded once a read
  logic core_read_clock;

  logic enable_axi;             // CTRL.ENABLE

  // AXI4-LITE PORTS
  assign axi_awready = write_ready & aresetn;
  assign axi_wready = write_ready & aresetn;
  assign axi_bvalid = write_response & aresetn;
  assign axi_bresp = 2'b00;
  assign axi_arready = read_ready & aresetn;
  assign axi_rvalid = read_response & aresetn;
  assign axi_rdata = read_data;
  assign axi_rresp = 2'b00;

  assign write_accept = axi_awready & axi_awvalid & axi_wvalid;
  assign write_word = axi_awaddr[AXI_ADDR_W-1:2];
  assign read_accept = axi_arready & axi_arvalid;

  // WRITE CHANNEL
  // The readies rise only once both valids are seen, so that an address is never taken without its data.
  always_ff @(posedge clk_axi) begin
    if (!aresetn) begin
      write_ready <= 1'b0;
      write_request <= 1'b0;
      write_invalidate <= 1'b0;
      write_clear_stray <= 1'b0;
      write_response <= 1'b0;
      enable_axi <= 1'b1;
    end else begin
      write_ready <= !write_ready && !write_request && !write_response && axi_awvalid && axi_wvalid;

      if (write_accept) begin
        write_request <= 1'b1;
        write_invalidate <= write_word == WORD_CTRL && axi_wstrb[0] && axi_wdata[1];
        write_clear_stray <= write_word == WORD_STATUS && axi_wstrb[0] && axi_wdata[0];
        if (write_word == WORD_CTRL && axi_wstrb[0])
          enable_axi <= axi_wdata[0];
      end else if (write_request && write_ack) begin
        write_request <= 1'b0;
        write_response <= 1'b1;
      end else if (axi_bvalid && axi_bready) begin
        write_response <= 1'b0;
      end
    end
  end

  // READ CHANNEL
  // CTRL is read on this side at the accepting edge, so a write accepted in the same cycle is not seen. Every other
  // register comes from the core side, which returns 0 for CTRL.
  always_ff @(posedge clk_axi) begin
    if (!aresetn) begin
      read_ready <= 1'b0;
      read_request <= 1'b0;
      read_word <= '0;
      read_data <= '0;
      read_response <= 1'b0;
    end else begin
      if (read_accept) begin
        read_ready <= 1'b0;
        read_request <= 1'b1;
        read_word <= axi_araddr[AXI_ADDR_W-1:2];
        read_data <= {31'b0, enable_axi && axi_araddr[AXI_ADDR_W-1:2] == WORD_CTRL};
      end else if (read_request && read_ack) begin
        read_request <= 1'b0;
        read_data <= read_data | core_read_data;
        read_response <= 1'b1;
      end else if (axi_rvalid && axi_rready) begin
        read_response <= 1'b0;
      end else if (!read_request && !read_response) begin
        read_ready <= 1'b1;
      end
    end
  end

  // CORE SIDE HANDSHAKE
  // The acknowledges and CTRL.ENABLE follow the AXI4-Lite side in and out of the core reset, so a write waiting on
  // an invalidate is answered while the core is in reset and no pulse is given.
  logic write_start;
  logic read_start;

  always_ff @(posedge clk) begin
    write_ack <= write_request;
    read_ack <= read_request;
    ctrl_enable <= enable_axi;
  end

  assign write_start = write_request && !write_ack;
  assign read_start = read_request && !read_ack;

  always_ff @(posedge clk) begin
    if (core_reset)
      leaf_invalidate <= 1'b0;
    else
      leaf_invalidate <= write_start && write_invalidate;
  end

  // EVENTS
  logic [COUNTERS-1:0] events;
  logic stray_event;
  logic idle;
  logic stray_beat;
  logic [31:0] counters [COUNTERS];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      events <= '0;
      stray_event <= 1'b0;
    end else begin
      events <= {ev_row_pair, ev_copy_fetch, ev_leaf_fetch, ev_hit_out, ev_ray_in};
      stray_event <= ev_stray_beat;
    end
    idle <= status_idle;
  end

  // COUNTERS AND STATUS
  // A stray beat in the cycle of a clear leaves STRAY_BEAT set.
  always_ff @(posedge clk) begin
    if (core_reset)
      stray_beat <= 1'b0;
    else
      stray_beat <= stray_event || (stray_beat && !(write_start && write_clear_stray));
  end

  // Each counter is clocked only by its own event or the reset.
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic        counter_clock;
    logic [31:0] count;

    clock_gate u_counter_gate (
      .clk        (clk),
      .enable     (core_reset || events[i]),
      .test_enable(scan_en),
      .gclk       (counter_clock)
    );

    always_ff @(posedge counter_clock) begin
      if (core_reset)
        count <= '0;
      else
        count <= count + 32'd1;
    end

    assign counters[i] = count;
  end

  // CORE SIDE READ
  // The snapshot is taken at the edge that also applies a STATUS clear, so it holds the value from before it.
  clock_gate u_core_read_gate (
    .clk        (clk),
    .enable     (read_start),
    .test_enable(scan_en),
    .gclk       (core_read_clock)
  );

  always_ff @(posedge core_read_clock) begin
    case (read_word)
      WORD_ID:            core_read_data <= ID_VALUE;
      WORD_LANES:         core_read_data <= 32'(LANES);
      WORD_STATUS:        core_read_data <= {30'b0, idle, stray_beat};
      WORD_RAYS_IN:       core_read_data <= counters[0];
      WORD_HITS_OUT:      core_read_data <= counters[1];
      WORD_LEAF_FETCHES:  core_read_data <= counters[2];
      WORD_COPY_FETCHES:  core_read_data <= counters[3];
      WORD_ROW_PAIRS:     core_read_data <= counters[4];
      WORD_ROW_PAIRS + 1: core_read_data <= counters[5];
      WORD_ROW_PAIRS + 2: core_read_data <= counters[6];
      WORD_ROW_PAIRS + 3: core_read_data <= counters[7];
      default:            core_read_data <= '0;
    endcase
  end

endmodule
