--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -50,7 +50,7 @@
   localparam logic [WORD_W-1:0] WORD_COPY_FETCHES = 10'h007;
   localparam logic [WORD_W-1:0] WORD_ROW_PAIRS = 10'h008;    // rows 0 to 3 at 8 to 11
 
-  localparam logic [31:0] ID_VALUE = 32'h4953_4131;          // "ISA1"
+  localparam logic [31:0] ID_VALUE = 32'h4953_4132;          // "ISA2"
   localparam int COUNTERS = 4 + ROWS;
 
   // Each request to the core side is a level held until its acknowledge, which the core side copies from it one core
--- a/tb/isect_array_tb.sv
+++ b/tb/isect_array_tb.sv
@@ -33,7 +33,7 @@
   localparam logic [11:0] REG_LEAF_FETCHES = 12'h018;
   localparam logic [11:0] REG_COPY_FETCHES = 12'h01C;
   localparam logic [11:0] REG_ROW_PAIRS = 12'h020;
-  localparam logic [31:0] ID_VALUE = 32'h4953_4131;
+  localparam logic [31:0] ID_VALUE = 32'h4953_4132;
 
   // RESET LENGTHS AND BOUNDS
   localparam int CORE_RESET_MIN = 4;            // core cycles
