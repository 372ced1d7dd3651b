// Shared sizes and field layouts of the intersection array.
package isect_pkg;

  // SIZING
  localparam int LANES = 1;                          // binary32 multipliers per tile, 1 to 3
  localparam int ADDERS = (LANES == 1) ? 2 : (LANES == 2) ? 3 : 4;
  localparam int INTERVAL = (LANES == 1) ? 24 : (LANES == 2) ? 12 : 9;

  // ARRAY SHAPE
  localparam int ROWS = 4;
  localparam int COLS = 4;
  localparam int PRIMS_PER_LEAF = 8;
  localparam int SLOTS_PER_ROW = 8;
  localparam int RAY_ENTRIES = 256;
  localparam int BEATS_PER_PAIR = 9;
  localparam int L1_OUTSTANDING = 8;
  localparam int COPY_THRESHOLD = 4;                 // rays waiting in every holding row before a copy is fetched
  localparam int RETURN_DEPTH = 16;                  // hit-return entries per row

  // ARITHMETIC LATENCIES
  localparam int MUL_LATENCY = 3;
  localparam int ADD_LATENCY = 3;
  localparam int DIVSQRT_LATENCY = 8;

  // TILE SCHEDULE
  // A tile drives chain_out TILE_LATENCY cycles after its second own primitive beat. Two ray beats of one row are
  // a whole multiple of INTERVAL apart, or at least RESTART_GAP apart.
  localparam int TILE_LATENCY = (LANES == 1) ? 82 : (LANES == 2) ? 81 : 74;
  localparam int RESTART_GAP = (LANES == 1) ? 81 : (LANES == 2) ? 80 : 73;

  // CONTROL COLUMN
  localparam int SLOTS = ROWS * SLOTS_PER_ROW;
  localparam int SLOT_W = 5;                         // row in the upper two bits, slot of the row below
  localparam int ENTRY_W = 8;                        // ray-store entry
  localparam int SETUP_LATENCY = MUL_LATENCY + 2 * ADD_LATENCY;    // a = d.d in the dispatcher

  // SCAN
  localparam int TILE_SCAN_CHAINS = 16;
  localparam int TOP_SCAN_CHAINS = 32;
  localparam int SCAN_PORTS = ROWS * COLS * TILE_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // WIDTHS
  localparam int REQ_W = 288;
  localparam int HIT_W = 96;
  localparam int LEAF_W = 24;
  localparam int TAG_W = 8;
  localparam int PRIM_W = 256;
  localparam int BEAT_W = 288;
  localparam int CHAIN_W = 38;
  localparam int AXI_ADDR_W = 12;
  localparam int AXI_DATA_W = 32;

  // PRIMITIVE KINDS
  localparam logic [1:0] KIND_NONE = 2'd0;
  localparam logic [1:0] KIND_SPHERE = 2'd1;
  localparam logic [1:0] KIND_DISK = 2'd2;

  // BINARY32 CONSTANTS
  localparam logic [31:0] FP_POS_INF = 32'h7f80_0000;
  localparam logic [31:0] FP_QNAN = 32'h7fc0_0000;

  // REQUEST WORD
  typedef struct packed {
    logic [TAG_W-1:0] tag;      // 287:280
    logic [LEAF_W-1:0] leaf;    // 279:256
    logic [31:0] t_max;         // 255:224
    logic [31:0] t_min;         // 223:192
    logic [31:0] dir_z;         // 191:160
    logic [31:0] dir_y;         // 159:128
    logic [31:0] dir_x;         // 127:96
    logic [31:0] org_z;         // 95:64
    logic [31:0] org_y;         // 63:32
    logic [31:0] org_x;         // 31:0
  } request_t;

  // PRIMITIVE RECORD
  typedef struct packed {
    logic [29:0] reserved;      // 255:226, zero
    logic [1:0] kind;           // 225:224
    logic [31:0] normal_z;      // 223:192
    logic [31:0] normal_y;      // 191:160
    logic [31:0] normal_x;      // 159:128
    logic [31:0] radius;        // 127:96
    logic [31:0] center_z;      // 95:64
    logic [31:0] center_y;      // 63:32
    logic [31:0] center_x;      // 31:0
  } prim_t;

  // STREAM BEATS
  typedef struct packed {
    logic [31:0] a;             // 287:256, d.d from ray setup
    logic [31:0] t_max;
    logic [31:0] t_min;
    logic [31:0] dir_z;
    logic [31:0] dir_y;
    logic [31:0] dir_x;
    logic [31:0] org_z;
    logic [31:0] org_y;
    logic [31:0] org_x;         // 31:0
  } ray_beat_t;

  typedef struct packed {
    logic [26:0] reserved;      // 287:261, zero
    logic [1:0] dest;           // 260:259, columns still to pass
    logic [2:0] index;          // 258:256, primitive index in the leaf
    prim_t prim;                // 255:0
  } prim_beat_t;

  // HIT CHAIN WORD
  typedef struct packed {
    logic hit;                  // 37
    logic [1:0] kind;           // 36:35
    logic [2:0] index;          // 34:32
    logic [31:0] t;             // 31:0
  } chain_t;

  // HIT WORD
  typedef struct packed {
    logic [23:0] status;        // 95:72, bit 0 hit, bits 2:1 kind
    logic [TAG_W-1:0] tag;      // 71:64
    logic [31:0] prim_id;       // 63:32, {5'b0, leaf, index}
    logic [31:0] t;             // 31:0
  } hit_t;

  localparam chain_t CHAIN_MISS = '{hit: 1'b0, kind: KIND_NONE, index: 3'd0, t: FP_POS_INF};

endpackage
