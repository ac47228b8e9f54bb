--- a/rtl/wiq_tap.sv
+++ b/rtl/wiq_tap.sv
@@ -1,5 +1,5 @@
 // -----------------------------------------------------------------------------
-// wiq_tap.sv  IEEE 1149.1 test access port with BIST register
+// wiq_tap.sv  IEEE 1149.1 test access port with BIST status and start registers
 // -----------------------------------------------------------------------------
 
 module wiq_tap (
@@ -19,11 +19,14 @@
   // Instructions and identification
   // ---------------------------------------------------------------------------
 
-  // Every code other than IDCODE and MBIST selects BYPASS
-  localparam logic [3:0]  INSTRUCTION_IDCODE  = 4'b0001;
-  localparam logic [3:0]  INSTRUCTION_MBIST   = 4'b1000;
-  localparam logic [3:0]  INSTRUCTION_CAPTURE = 4'b0001;
-  localparam logic [31:0] IDCODE_VALUE        = 32'h1575_1001;
+  // Every code other than IDCODE, MBIST and MBIST_START selects BYPASS. MBIST
+  // reads the BIST status only; MBIST_START alone writes the start level.
+  localparam logic [3:0]  INSTRUCTION_IDCODE      = 4'b0001;
+  localparam logic [3:0]  INSTRUCTION_MBIST       = 4'b1000;
+  localparam logic [3:0]  INSTRUCTION_MBIST_START = 4'b1001;
+  localparam logic [3:0]  INSTRUCTION_CAPTURE     = 4'b0001;
+  // Version field (bits 31:28) 2: release 1.1
+  localparam logic [31:0] IDCODE_VALUE            = 32'h2575_1001;
 
   typedef enum logic [3:0] {
     STATE_EXIT2_DR         = 4'h0,
@@ -51,6 +54,7 @@
   logic [31:0] data_shift;
   logic        select_idcode;
   logic        select_mbist;
+  logic        select_mbist_start;
   logic        done_sync;
   logic [27:0] fail_qualified;
 
@@ -113,7 +117,8 @@
   end
 
   assign select_idcode = (instruction == INSTRUCTION_IDCODE);
-  assign select_mbist  = (instruction == INSTRUCTION_MBIST);
+  assign select_mbist       = (instruction == INSTRUCTION_MBIST);
+  assign select_mbist_start = (instruction == INSTRUCTION_MBIST_START);
 
   // ---------------------------------------------------------------------------
   // BIST status crossing
@@ -132,7 +137,9 @@
   // Data registers
   // ---------------------------------------------------------------------------
 
-  // IDCODE, MBIST and BYPASS share one shift register that ends at bit 0
+  // IDCODE, MBIST, MBIST_START and BYPASS share one shift register that ends
+  // at bit 0. MBIST_START is one bit long, like BYPASS, and captures the
+  // current start level, so that an access that shifts nothing rewrites it.
   always_ff @(posedge tck or negedge trst_n) begin
     if (!trst_n) begin
       data_shift <= '0;
@@ -143,6 +150,8 @@
         data_shift <= IDCODE_VALUE;
       end else if (select_mbist) begin
         data_shift <= {3'b000, fail_qualified, done_sync};
+      end else if (select_mbist_start) begin
+        data_shift <= {31'd0, bist_start_level};
       end else begin
         data_shift <= '0;
       end
@@ -157,13 +166,14 @@
     end
   end
 
-  // BIST start, update stage on the falling edge
+  // BIST start, update stage on the falling edge, written only under
+  // MBIST_START: a status read of any length leaves it as it was.
   always_ff @(negedge tck or negedge trst_n) begin
     if (!trst_n) begin
       bist_start_level <= 1'b0;
     end else if (state == STATE_TEST_LOGIC_RESET) begin
       bist_start_level <= 1'b0;
-    end else if (state == STATE_UPDATE_DR && select_mbist) begin
+    end else if (state == STATE_UPDATE_DR && select_mbist_start) begin
       bist_start_level <= data_shift[0];
     end
   end
