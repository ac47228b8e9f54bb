--- a/tb/winslow_iq_tb.sv
+++ b/tb/winslow_iq_tb.sv
@@ -10,11 +10,16 @@
   import wiq_model_pkg::*;
   import wiq_bench_pkg::*;
 
-  localparam int    IDCODE_VALUE  = 32'h1575_1001;
-  localparam int    BIST_LIMIT    = 2000;
-  localparam int    BIST_SHORTEST = 500;
-  localparam int    MESSAGE_LIMIT = 25;
-  localparam real   TCK_HALF_NS   = 10.0;
+  localparam int         IDCODE_VALUE     = 32'h2575_1001;
+  localparam logic [3:0] IDCODE_VERSION   = 4'd2;
+  localparam int         BIST_LIMIT       = 2000;
+  localparam int         BIST_SHORTEST    = 500;
+  localparam int         MESSAGE_LIMIT    = 25;
+  localparam real        TCK_HALF_NS      = 10.0;
+  localparam logic [3:0] CODE_IDCODE      = 4'b0001;
+  localparam logic [3:0] CODE_MBIST       = 4'b1000;
+  localparam logic [3:0] CODE_MBIST_START = 4'b1001;
+  localparam logic [3:0] CODE_BYPASS      = 4'b1111;
 
   // ---------------------------------------------------------------- ports
 
@@ -819,9 +824,19 @@
   // ---------------------------------------------------------------- resets
 
   bit reset_request;
+  bit scan_loaded;
 
   // rst_n alone: asserted inside a cycle with nothing offered, released inside a later one
   task automatic apply_rst(int length);
+
+    // A scan load leaves the outputs to its pattern, so the checks resume once the reset
+    // has reached the partitions' registered copies.
+    if (scan_loaded) begin
+      rst_n = 1'b0;
+      repeat (6) @(negedge clk);
+      scan_loaded = 1'b0;
+      ticking     = 1'b1;
+    end
     reset_request = 1'b1;
     next_cycle();
     reset_request = 1'b0;
@@ -995,6 +1010,13 @@
     tap_cycle(1'b0, 1'b0, out);
   endtask
 
+  // Five cycles with tms high reach Test-Logic-Reset from any state
+  task automatic tap_reset_by_tms();
+    bit out;
+    repeat (5) tap_cycle(1'b1, 1'b0, out);
+    tap_cycle(1'b0, 1'b0, out);
+  endtask
+
   task automatic tap_ir(input logic [3:0] code, output logic [3:0] captured);
     bit out;
     tap_cycle(1'b1, 1'b0, out);
@@ -1009,18 +1031,34 @@
     tap_cycle(1'b0, 1'b0, out);
   endtask
 
-  task automatic tap_dr(input int bits, input logic [63:0] data, output logic [63:0] result);
+  // Data register scan from Run-Test/Idle back to it. With no bits the scan goes from
+  // Capture-DR through Exit1-DR to Update-DR. A pause after bit pause_after stays
+  // pause_length cycles in Pause-DR and goes on through Exit2-DR, back to Shift-DR or, after
+  // the last bit, to Update-DR. With in_update the scan stops in Update-DR, so that the
+  // next one goes from there straight to Select-DR-Scan.
+  task automatic tap_dr(input int bits, input logic [63:0] data, output logic [63:0] result,
+                        input int pause_after = -1, input int pause_length = 2, input bit in_update = 1'b0);
     bit out;
     result = '0;
     tap_cycle(1'b1, 1'b0, out);
     tap_cycle(1'b0, 1'b0, out);
-    tap_cycle(1'b0, 1'b0, out);
+    if (bits == 0)
+      tap_cycle(1'b1, 1'b0, out);
+    else
+      tap_cycle(1'b0, 1'b0, out);
     for (int i = 0; i < bits; i++) begin
-      tap_cycle(i == bits - 1, data[i], out);
+      tap_cycle(i == bits - 1 || i == pause_after, data[i], out);
       result[i] = out;
+      if (i == pause_after) begin
+        repeat (pause_length) tap_cycle(1'b0, 1'b0, out);
+        tap_cycle(1'b1, 1'b0, out);
+        if (i != bits - 1)
+          tap_cycle(1'b0, 1'b0, out);
+      end
     end
     tap_cycle(1'b1, 1'b0, out);
-    tap_cycle(1'b0, 1'b0, out);
+    if (!in_update)
+      tap_cycle(1'b0, 1'b0, out);
   endtask
 
   task automatic tap_check_ir(input logic [3:0] code);
@@ -1030,11 +1068,18 @@
       fail($sformatf("instruction register captured %b, expected 0001", captured));
   endtask
 
+  // version field of the last IDCODE read
+  logic [3:0] idcode_version;
+
+  // The 1.1 procedure starts BIST only on version 2
   task automatic tap_check_idcode();
     logic [63:0] result;
     tap_dr(32, 64'h0, result);
+    idcode_version = result[31:28];
     if (result[31:0] !== IDCODE_VALUE)
       fail($sformatf("IDCODE reads %h, expected %h", result[31:0], IDCODE_VALUE));
+    if (result[31:28] !== IDCODE_VERSION)
+      fail($sformatf("IDCODE version field %0d, the BIST procedure needs %0d", result[31:28], IDCODE_VERSION));
   endtask
 
   task automatic tap_check_bypass();
@@ -1046,47 +1091,89 @@
       fail($sformatf("BYPASS shifts %h for %h", result[39:0], pattern[39:0]));
   endtask
 
-  // MBIST data register read that leaves the start bit at keep
-  task automatic tap_mbist_read(input bit keep, output logic [28:0] value);
+  // MBIST status, {fail[27:0], done}
+  task automatic tap_status(output logic [28:0] value);
     logic [63:0] result;
-    tap_dr(29, {35'b0, 28'b0, keep}, result);
+    tap_dr(29, 64'h0, result);
     value = result[28:0];
   endtask
 
-  // Poll done. Without keep, one shift per capture, and the update writes fail[0], zero
-  // while done is low, into the start bit. With keep, full reads that leave it set.
-  task automatic tap_mbist_wait(input int start_cycle, input int limit, input bit keep, output int done_cycle);
-    bit          out;
-    logic [28:0] value;
+  // One-bit MBIST_START scan: captures the start level and writes it
+  task automatic tap_start_level(input bit level, output logic captured);
+    logic [63:0] result;
+    tap_dr(1, {63'b0, level}, result);
+    captured = result[0];
+  endtask
+
+  task automatic tap_check_start_level(input bit expected, input string when);
+    logic captured;
+    tap_check_ir(CODE_MBIST_START);
+    tap_start_level(expected, captured);
+    if (captured !== expected)
+      fail($sformatf("start level %b %s, expected %b", captured, when, expected));
+  endtask
+
+  // Poll done with one shift per capture under MBIST
+  task automatic tap_mbist_wait(input int start_cycle, input int limit, output int done_cycle);
+    bit out;
     done_cycle = -1;
     while (done_cycle < 0 && cycle - start_cycle < limit) begin
-      if (keep) begin
-        tap_mbist_read(1'b1, value);
-        if (value[0] === 1'b1)
-          done_cycle = cycle;
-      end
-      else begin
-        tap_cycle(1'b1, 1'b0, out);
-        tap_cycle(1'b0, 1'b0, out);
-        tap_cycle(1'b0, 1'b0, out);
-        begin
-          int captured;
-          captured = tap_edge_cycle;
-          tap_cycle(1'b1, 1'b0, out);
-          if (out === 1'b1)
-            done_cycle = captured;
-        end
+      tap_cycle(1'b1, 1'b0, out);
+      tap_cycle(1'b0, 1'b0, out);
+      tap_cycle(1'b0, 1'b0, out);
+      begin
+        int captured;
+        captured = tap_edge_cycle;
         tap_cycle(1'b1, 1'b0, out);
-        tap_cycle(1'b0, 1'b0, out);
+        if (out === 1'b1)
+          done_cycle = captured;
       end
+      tap_cycle(1'b1, 1'b0, out);
+      tap_cycle(1'b0, 1'b0, out);
     end
   endtask
 
-  task automatic tap_mbist_start(output int start_cycle);
+  // BIST start of release 1.1: version 2 in IDCODE, rst_n so that a lost start reads done
+  // at 0, then 0 and 1 into MBIST_START. It leaves MBIST selected for the polls.
+  task automatic tap_bist_start(output int start_cycle);
     logic [28:0] value;
-    tap_mbist_read(1'b0, value);
-    tap_mbist_read(1'b1, value);
+    logic        captured;
+    tap_check_ir(CODE_IDCODE);
+    tap_check_idcode();
+    apply_rst(6);
+    tap_check_ir(CODE_MBIST);
+    tap_status(value);
+    if (value !== 29'h0)
+      fail($sformatf("MBIST status %h after rst_n, expected done and fail bits clear", value));
+    tap_check_ir(CODE_MBIST_START);
+    tap_start_level(1'b0, captured);
+    tap_start_level(1'b1, captured);
     start_cycle = cycle;
+    if (captured !== 1'b0)
+      fail($sformatf("start level %b after a write of 0", captured));
+    tap_check_ir(CODE_MBIST);
+  endtask
+
+  // ---------------------------------------------------------------- BIST start watch
+
+  // After rst_n with no traffic dec_ready is high, and only an active BIST run takes it low
+  bit idle_watch;
+
+  always @(negedge clk)
+    if (ticking && idle_watch && dec_ready !== 1'b1) begin
+      fail("dec_ready fell without traffic: a BIST run started");
+      idle_watch = 1'b0;
+    end
+
+  task automatic watch_idle();
+    int start;
+    start = cycle;
+    while (dec_ready !== 1'b1 && cycle - start < 50)
+      @(negedge clk);
+    if (dec_ready !== 1'b1)
+      fail("dec_ready did not rise after rst_n");
+    else
+      idle_watch = 1'b1;
   endtask
 
   // ---------------------------------------------------------------- run set-up
@@ -1123,6 +1210,8 @@
     rp_reset_timed = 0;
     rp_reset_last  = 1'b0;
     ticking        = 1'b0;
+    idle_watch     = 1'b0;
+    scan_loaded    = 1'b0;
     reset_request  = 1'b0;
     offer_busy     = 1'b0;
     offer          = null;
@@ -1340,19 +1429,19 @@
     logic [28:0] value;
     tap_reset_by_pin();
     tap_check_idcode();
-    tap_check_ir(4'b0001);
+    tap_check_ir(CODE_IDCODE);
     tap_check_idcode();
-    tap_check_ir(4'b1111);
+    tap_check_ir(CODE_BYPASS);
     tap_check_bypass();
     tap_check_ir(4'b0101);
     tap_check_bypass();
-    tap_check_ir(4'b1000);
-    tap_mbist_read(1'b0, value);
+    tap_check_ir(CODE_MBIST);
+    tap_status(value);
     if (value !== 29'h0)
       fail($sformatf("MBIST register reads %h before a run", value));
-    tap_mbist_start(bist_start);
-    tap_mbist_wait(bist_start, BIST_LIMIT + 1000, 1'b0, bist_done);
-    tap_mbist_read(1'b0, value);
+    tap_bist_start(bist_start);
+    tap_mbist_wait(bist_start, BIST_LIMIT + 1000, bist_done);
+    tap_status(value);
     if (bist_done < 0)
       fail("BIST done not seen");
     if (value[0] !== 1'b1)
@@ -1423,6 +1512,18 @@
                      (index - QUEUE_SRAMS) / COLUMNS, (index - QUEUE_SRAMS) % COLUMNS);
   endfunction
 
+  // Fail bits that the SRAM models' stuck-at fault gives, clear without +sram_fault
+  function automatic logic [27:0] fault_bits(output string target);
+    logic [27:0] expected;
+    expected = '0;
+    target   = "";
+    void'($value$plusargs("sram_fault=%s", target));
+    for (int i = 0; i < ALL_SRAMS; i++)
+      if (target.len() > 0 && path_contains(sram_path(i), target))
+        expected[i] = 1'b1;
+    return expected;
+  endfunction
+
   // The SRAM models take a stuck-at fault where +sram_fault names part of their path.
   // Every other macro must pass and the run must finish within the limit.
   task automatic test_bist_fault();
@@ -1432,13 +1533,7 @@
     int          start_cycle;
     int          done_cycle;
     int          cycles;
-    int          reads;
-    expected = '0;
-    target   = "";
-    void'($value$plusargs("sram_fault=%s", target));
-    for (int i = 0; i < ALL_SRAMS; i++)
-      if (target.len() > 0 && path_contains(sram_path(i), target))
-        expected[i] = 1'b1;
+    expected = fault_bits(target);
     if (expected == '0) begin
       fail($sformatf("+sram_fault=%s names no SRAM", target));
       return;
@@ -1448,31 +1543,22 @@
     fork
       begin
         tap_reset_by_pin();
-        tap_check_ir(4'b1000);
-        tap_mbist_read(1'b0, value);
+        tap_check_ir(CODE_MBIST);
+        tap_status(value);
         if (value !== 29'h0)
           fail($sformatf("MBIST register reads %h before a run", value));
-        tap_mbist_start(start_cycle);
+        tap_bist_start(start_cycle);
 
-        // Read while the run goes on, after the controllers have met the fault. The start
-        // bit stays set, and the fail bits must read zero until done.
-        tap_idle(12);
-        tap_mbist_read(1'b1, value);
+        // read while the run goes on, after the controllers have met the fault
+        tap_idle(4);
+        tap_status(value);
         if (value[0] !== 1'b0)
           fail($sformatf("BIST done %0d cycles after the start, too early for a full pass", cycle - start_cycle));
         else if (value[28:1] !== 28'h0)
           fail($sformatf("fail bits %h read before done", value[28:1]));
 
-        // A poll that sees done writes fail[0] into the start bit, so a fault in macro 0
-        // starts a second pass, which ends in the same result.
-        tap_mbist_wait(start_cycle, BIST_LIMIT + 1000, 1'b0, done_cycle);
-        reads = 0;
-        do begin
-          tap_mbist_read(1'b0, value);
-          reads++;
-          if (value[0] !== 1'b1 && value[28:1] !== 28'h0)
-            fail($sformatf("fail bits %h read before done", value[28:1]));
-        end while (value[0] !== 1'b1 && reads < 4);
+        tap_mbist_wait(start_cycle, BIST_LIMIT + 1000, done_cycle);
+        tap_status(value);
         tap_done = 1'b1;
       end
     join_none
@@ -1490,6 +1576,355 @@
       fail($sformatf("BIST fail bits %h, expected %h for the fault in %s", value[28:1], expected, target));
   endtask
 
+  // ---------------------------------------------------------------- BIST status reads
+
+  // Status reads of every length, none of which writes the start level. With a failing
+  // queue SRAM 0 a release 1.0 TAP restarts BIST from such a read.
+  task automatic test_tap_status();
+    string       target;
+    logic [27:0] expected;
+    logic [28:0] status;
+    logic [28:0] value;
+    logic [63:0] result;
+    int          start_cycle;
+    int          done_cycle;
+    int          lengths[6] = '{0, 1, 2, 28, 29, 30};
+    expected = fault_bits(target);
+    status   = {expected, 1'b1};
+    if (!expected[0])
+      fail($sformatf("+sram_fault=%s does not fault queue SRAM 0", target));
+
+    tap_done = 1'b0;
+    fork
+      begin
+        tap_reset_by_pin();
+        tap_bist_start(start_cycle);
+
+        // A release 1.0 TAP (version 1) has no MBIST_START. Its own procedure then writes 0 and
+        // 1 through the 29-bit register and polls with full reads that keep bit 0 at 1, so that
+        // the reads below meet its restart from a short status read.
+        if (idcode_version == 4'd1) begin
+          legacy_start(start_cycle);
+          done_cycle = -1;
+          while (done_cycle < 0 && cycle - start_cycle < BIST_LIMIT + 1000) begin
+            tap_dr(29, 64'h1, result);
+            if (result[0] === 1'b1)
+              done_cycle = cycle;
+          end
+        end
+        else
+          tap_mbist_wait(start_cycle, BIST_LIMIT + 1000, done_cycle);
+        if (done_cycle < 0)
+          fail("BIST done not seen");
+        tap_status(value);
+        if (value !== status)
+          fail($sformatf("MBIST status %h at done, expected %h", value, status));
+
+        // Ones go in, and zeros in the full read that checks each one, so that a design
+        // that wrote the start level from a status read would raise it and restart BIST.
+        foreach (lengths[i]) begin
+          int bits;
+          bit held;
+          bits = lengths[i];
+          held = value === status;
+          tap_dr(bits, '1, result);
+          for (int b = 0; b < bits; b++)
+            if (result[b] !== (b < 29 ? status[b] : 1'b1))
+              fail($sformatf("status read of %0d bits shifts out %b at bit %0d", bits, result[b], b));
+          tap_idle(8);
+          tap_status(value);
+          if (value !== status && held)
+            fail($sformatf("status read of %0d bits lost the BIST result: MBIST status %h after it, expected %h%s",
+                           bits, value, status, value[0] === 1'b0 ? ", BIST restarted" : ""));
+          else if (value !== status)
+            fail($sformatf("MBIST status %h after a read of %0d bits, expected %h", value, bits, status));
+
+          // a run that the read started is waited out, so that the next read meets a result
+          start_cycle = cycle;
+          while (value[0] !== 1'b1 && cycle - start_cycle < BIST_LIMIT + 1000)
+            tap_status(value);
+        end
+
+        tap_dr(29, '1, result, 11);
+        if (result[28:0] !== status)
+          fail($sformatf("status read through Pause-DR shifts out %h, expected %h", result[28:0], status));
+
+        // kept over a full BIST time
+        tap_idle(int'(BIST_LIMIT * period_ns / (2.0 * TCK_HALF_NS)));
+        tap_status(value);
+        if (value !== status)
+          fail($sformatf("MBIST status %h a BIST time after the reads, expected %h", value, status));
+        tap_check_start_level(1'b1, "after the status reads");
+        tap_check_ir(CODE_MBIST);
+        tap_status(value);
+        if (value !== status)
+          fail($sformatf("MBIST status %h at the end, expected %h", value, status));
+        $display("tap_status: done and fail bits %h kept over reads of 0, 1, 2, 28, 29 and 30 bits and through Pause-DR",
+                 value[28:1]);
+        tap_done = 1'b1;
+      end
+    join_none
+    while (!tap_done)
+      next_cycle();
+  endtask
+
+  // ---------------------------------------------------------------- BIST start
+
+  task automatic test_tap_start();
+    string       target;
+    logic [27:0] expected;
+    logic [28:0] value;
+    logic [63:0] result;
+    logic [63:0] pattern;
+    logic        captured;
+    int          start_cycle;
+    int          done_cycle;
+    int          cycles;
+    expected = fault_bits(target);
+
+    tap_done = 1'b0;
+    fork
+      begin
+        // the procedure of release 1.1
+        tap_reset_by_pin();
+        tap_bist_start(start_cycle);
+        tap_mbist_wait(start_cycle, BIST_LIMIT + 1000, done_cycle);
+        cycles = done_cycle < 0 ? -1 : done_cycle - start_cycle;
+        if (cycles >= 0)
+          $display("FIGURE bist_cycles %0d", cycles);
+        if (cycles < 0 || cycles > BIST_LIMIT)
+          fail($sformatf("BIST took %0d cycles, limit %0d", cycles, BIST_LIMIT));
+        if (cycles >= 0 && cycles < BIST_SHORTEST)
+          fail($sformatf("BIST done after %0d cycles, too short for a full March C- pass", cycles));
+        tap_status(value);
+        if (value !== {expected, 1'b1})
+          fail($sformatf("MBIST status %h after the run, expected %h", value, {expected, 1'b1}));
+
+        // An access that shifts no bit rewrites the level that it captured
+        tap_check_ir(CODE_MBIST_START);
+        tap_dr(0, '0, result);
+        tap_check_start_level(1'b1, "after a zero-shift access with the level high");
+        tap_check_ir(CODE_MBIST);
+        tap_status(value);
+        if (value !== {expected, 1'b1})
+          fail($sformatf("MBIST status %h after a zero-shift access, expected %h", value, {expected, 1'b1}));
+
+        // the same with the level low starts nothing
+        apply_rst(6);
+        tap_check_ir(CODE_MBIST_START);
+        tap_start_level(1'b0, captured);
+        if (captured !== 1'b1)
+          fail("start level lost over rst_n, which the TAP keeps");
+        watch_idle();
+        tap_dr(0, '0, result);
+        tap_idle(12);
+        tap_check_start_level(1'b0, "after a zero-shift access with the level low");
+
+        // A 29-bit write leaves the level at its last bit. The 1.0 value 1 starts nothing.
+        tap_check_ir(CODE_MBIST_START);
+        pattern = 64'h1;
+        tap_dr(29, pattern, result);
+        if (result[0] !== 1'b0 || result[28:1] !== pattern[27:0])
+          fail($sformatf("29-bit MBIST_START scan shifts out %h for %h", result[28:0], pattern[28:0]));
+        tap_idle(12);
+        tap_check_start_level(1'b0, "after a 29-bit write of 1");
+        tap_check_ir(CODE_MBIST);
+        tap_status(value);
+        if (value !== 29'h0)
+          fail($sformatf("MBIST status %h after a 29-bit write of 1, expected no run", value));
+        idle_watch = 1'b0;
+
+        tap_check_ir(CODE_MBIST_START);
+        pattern = 64'h1000_0000;
+        tap_dr(29, pattern, result);
+        start_cycle = cycle;
+        tap_check_ir(CODE_MBIST);
+        tap_mbist_wait(start_cycle, BIST_LIMIT + 1000, done_cycle);
+        tap_status(value);
+        if (done_cycle < 0 || value !== {expected, 1'b1})
+          fail($sformatf("a 29-bit write with bit 28 set: done at %0d, status %h, expected %h",
+                         done_cycle - start_cycle, value, {expected, 1'b1}));
+
+        // A write of 0 that goes on from Update-DR straight to the next scan, which captures
+        // it, and then a 1 held in Pause-DR for a BIST time. The level follows at Update-DR
+        // only, so one full run starts after the scan ends through Exit2-DR.
+        apply_rst(6);
+        tap_check_ir(CODE_MBIST_START);
+        tap_dr(1, 64'h0, result, -1, 2, 1'b1);
+        tap_dr(1, 64'h1, result, 0, int'(BIST_LIMIT * period_ns / (2.0 * TCK_HALF_NS)));
+        start_cycle = cycle;
+        if (result[0] !== 1'b0)
+          fail($sformatf("start level %b captured straight after a write of 0", result[0]));
+        tap_check_ir(CODE_MBIST);
+        tap_mbist_wait(start_cycle, BIST_LIMIT + 1000, done_cycle);
+        tap_status(value);
+        if (done_cycle - start_cycle < BIST_SHORTEST || done_cycle - start_cycle > BIST_LIMIT
+            || value !== {expected, 1'b1})
+          fail($sformatf("a write of 1 through Pause-DR: done %0d cycles after Update-DR, status %h, expected a full pass and %h",
+                         done_cycle < 0 ? -1 : done_cycle - start_cycle, value, {expected, 1'b1}));
+        $display("tap_start: BIST in %0d cycles, none from zero-shift accesses, a 29-bit write takes bit 28", cycles);
+        $display("tap_start: done %0d cycles after the Update-DR of a write held in Pause-DR", done_cycle - start_cycle);
+        tap_done = 1'b1;
+      end
+    join_none
+    while (!tap_done)
+      next_cycle();
+  endtask
+
+  // ---------------------------------------------------------------- release 1.0 procedure
+
+  // Ones into every chain with the bench's checks off, as the last scan pattern leaves
+  // the flops. The RTL has no chains, so scan_out stays low there and the load is empty.
+  localparam int SCAN_SHIFTS = 800;
+
+  task automatic scan_load(output bit chained);
+    chained = 1'b0;
+    ticking = 1'b0;
+    @(negedge clk);
+    test_mode = 1'b1;
+    scan_en   = 1'b1;
+    scan_in   = '1;
+    repeat (SCAN_SHIFTS) begin
+      @(negedge clk);
+      if (|scan_out === 1'b1)
+        chained = 1'b1;
+    end
+    scan_en     = 1'b0;
+    test_mode   = 1'b0;
+    scan_in     = '0;
+    scan_loaded = 1'b1;
+  endtask
+
+  // Release 1.0's program writes 0 and 1 with 29 bits under MBIST and polls with full reads
+  task automatic legacy_start(output int start_cycle);
+    logic [63:0] result;
+    tap_check_ir(CODE_MBIST);
+    tap_dr(29, 64'h0, result);
+    tap_dr(29, 64'h1, result);
+    start_cycle = cycle;
+  endtask
+
+  task automatic test_tap_legacy();
+    string       target;
+    logic [27:0] expected;
+    logic [28:0] value;
+    logic [63:0] result;
+    int          start_cycle;
+    int          done_cycle;
+    int          cycles;
+    bit          chained;
+    expected = fault_bits(target);
+
+    tap_done = 1'b0;
+    fork
+      begin
+        // after rst_n the 1.0 program starts nothing and reads done 0
+        tap_reset_by_pin();
+        apply_rst(6);
+        watch_idle();
+        legacy_start(start_cycle);
+        value = '0;
+        while (value === 29'h0 && cycle - start_cycle < BIST_LIMIT + 1000) begin
+          tap_dr(29, 64'h1, result);
+          value = result[28:0];
+        end
+        if (value !== 29'h0)
+          fail($sformatf("release 1.0 program read MBIST status %h, expected no run", value));
+        tap_check_start_level(1'b0, "after the release 1.0 program");
+        idle_watch = 1'b0;
+
+        // A real run leaves its result, and the scan load its pattern where there are chains
+        tap_bist_start(start_cycle);
+        tap_mbist_wait(start_cycle, BIST_LIMIT + 1000, done_cycle);
+        scan_load(chained);
+        legacy_start(start_cycle);
+        tap_status(value);
+        $display("tap_legacy: %s, release 1.0 program then reads done %b, fail bits %h",
+                 chained ? "ones shifted into the chains" : "no chain in the design, result of the last run kept",
+                 value[0], value[28:1]);
+
+        // the 1.1 procedure reads done 0 after rst_n and then the result of a real run
+        tap_bist_start(start_cycle);
+        tap_mbist_wait(start_cycle, BIST_LIMIT + 1000, done_cycle);
+        cycles = done_cycle < 0 ? -1 : done_cycle - start_cycle;
+        tap_status(value);
+        if (cycles < BIST_SHORTEST || cycles > BIST_LIMIT)
+          fail($sformatf("done seen %0d cycles after the start, expected a full pass within %0d", cycles, BIST_LIMIT));
+        if (value !== {expected, 1'b1})
+          fail($sformatf("MBIST status %h after the run, expected %h", value, {expected, 1'b1}));
+        $display("tap_legacy: release 1.1 procedure reads done after %0d cycles with fail bits %h", cycles, value[28:1]);
+        tap_done = 1'b1;
+      end
+    join_none
+    while (!tap_done)
+      next_cycle();
+  endtask
+
+  // ---------------------------------------------------------------- identification and TAP resets
+
+  task automatic test_tap_idcode();
+    string       target;
+    logic [27:0] expected;
+    logic [28:0] value;
+    int          start_cycle;
+    int          done_cycle;
+    int          reference;
+    int          cycles;
+    expected = fault_bits(target);
+
+    tap_done = 1'b0;
+    fork
+      begin
+        // IDCODE after the TAP reset and by its code, BYPASS on the 13 other codes
+        tap_reset_by_pin();
+        tap_check_idcode();
+        tap_check_ir(CODE_IDCODE);
+        tap_check_idcode();
+        apply_rst(6);
+        watch_idle();
+        for (int code = 0; code < 16; code++)
+          if (!(4'(code) inside {CODE_IDCODE, CODE_MBIST, CODE_MBIST_START})) begin
+            tap_check_ir(4'(code));
+            tap_check_bypass();
+          end
+        idle_watch = 1'b0;
+        tap_check_start_level(1'b0, "after BYPASS scans");
+
+        // A run with no TAP reset times the later ones. A restart at either reset would
+        // bring done at least 300 cycles later than this.
+        tap_bist_start(start_cycle);
+        tap_mbist_wait(start_cycle, BIST_LIMIT + 1000, done_cycle);
+        reference = done_cycle - start_cycle;
+
+        for (int pass = 0; pass < 2; pass++) begin
+          bit by_pin;
+          by_pin = pass == 0;
+          tap_bist_start(start_cycle);
+          tap_idle(8);
+          if (by_pin)
+            tap_reset_by_pin();
+          else
+            tap_reset_by_tms();
+          tap_check_ir(CODE_MBIST);
+          tap_mbist_wait(start_cycle, BIST_LIMIT + 1000, done_cycle);
+          cycles = done_cycle < 0 ? -1 : done_cycle - start_cycle;
+          tap_status(value);
+          if (cycles < 0 || cycles > reference + 150)
+            fail($sformatf("done %0d cycles after the start with %s during the run, %0d without",
+                           cycles, by_pin ? "trst_n" : "Test-Logic-Reset", reference));
+          if (value !== {expected, 1'b1})
+            fail($sformatf("MBIST status %h after %s during the run, expected %h",
+                           value, by_pin ? "trst_n" : "Test-Logic-Reset", {expected, 1'b1}));
+          tap_check_start_level(1'b0, by_pin ? "after trst_n" : "after Test-Logic-Reset");
+        end
+        $display("tap_idcode: done %0d cycles after the start without a TAP reset, %0d with the last", reference, cycles);
+        tap_done = 1'b1;
+      end
+    join_none
+    while (!tap_done)
+      next_cycle();
+  endtask
+
   // ---------------------------------------------------------------- flush
 
   task automatic flush_at(int delay);
@@ -1645,16 +2080,15 @@
     tap_done = 1'b0;
     fork
       begin
-        tap_check_ir(4'b1000);
-        tap_mbist_start(start_cycle);
-        #(2000.0);
+        tap_bist_start(start_cycle);
+        #(300.0);
         trst_n = 1'b0;
         #(60.0);
         trst_n = 1'b1;
         tap_idle(1);
-        tap_check_ir(4'b1000);
-        tap_mbist_wait(start_cycle, BIST_LIMIT + 1500, 1'b0, done_cycle);
-        tap_mbist_read(1'b0, bist_value);
+        tap_check_ir(CODE_MBIST);
+        tap_mbist_wait(start_cycle, BIST_LIMIT + 1500, done_cycle);
+        tap_status(bist_value);
         if (done_cycle < 0 || bist_value[0] !== 1'b1 || bist_value[28:1] !== 28'h0)
           fail($sformatf("BIST after trst_n: done at %0d, register %h", done_cycle, bist_value));
         tap_done = 1'b1;
@@ -1664,12 +2098,12 @@
     apply_rst(6);
     run_cycles(10);
 
-    // rst_n during a BIST run abandons it; a start bit still set starts nothing
+    // rst_n during a BIST run abandons it; a start level still high starts nothing
     $display("resets: rst_n during BIST at cycle %0d", cycle);
     tap_done = 1'b0;
     fork
       begin
-        tap_mbist_start(start_cycle);
+        tap_bist_start(start_cycle);
         #(200.0);
         tap_done = 1'b1;
       end
@@ -1679,38 +2113,38 @@
     tap_done = 1'b0;
     fork
       begin
-        tap_mbist_read(1'b1, bist_value);
+        tap_status(bist_value);
         if (bist_value !== 29'h0)
           fail($sformatf("MBIST register %h after rst_n during a run", bist_value));
         #(2600.0);
-        tap_mbist_read(1'b1, bist_value);
+        tap_status(bist_value);
         if (bist_value !== 29'h0)
-          fail($sformatf("a start bit left set started BIST again, register %h", bist_value));
-        tap_mbist_start(start_cycle);
-        tap_mbist_wait(start_cycle, BIST_LIMIT + 1500, 1'b1, done_cycle);
+          fail($sformatf("a start level left high started BIST again, register %h", bist_value));
+        tap_bist_start(start_cycle);
+        tap_mbist_wait(start_cycle, BIST_LIMIT + 1500, done_cycle);
         if (done_cycle < 0)
-          fail("BIST did not run after the start bit was written 0 and then 1");
+          fail("BIST did not run after MBIST_START was written 0 and then 1");
         tap_done = 1'b1;
       end
     join_none
     while (!tap_done) next_cycle();
 
-    // rst_n after a finished run, start bit still set: no new run, traffic flows
+    // rst_n after a finished run, start level still high: no new run, traffic flows
     $display("resets: rst_n after BIST at cycle %0d", cycle);
     apply_rst(6);
     tap_done = 1'b0;
     fork
       begin
         #(1500.0);
-        tap_mbist_read(1'b1, bist_value);
+        tap_status(bist_value);
         if (bist_value !== 29'h0)
-          fail($sformatf("a start bit left set started BIST again after rst_n, register %h", bist_value));
+          fail($sformatf("a start level left high started BIST again after rst_n, register %h", bist_value));
         tap_done = 1'b1;
       end
     join_none
     while (!tap_done) next_cycle();
     if (dec_ready !== 1'b1)
-      fail("dec_ready low after rst_n with the start bit still set");
+      fail("dec_ready low after rst_n with the start level still high");
     random_traffic(80, 16, 0);
     drain(3000);
   endtask
@@ -2224,6 +2658,15 @@
       "workload":   test_workload();
       "bist":       test_bist();
       "bist_fault": test_bist_fault();
+      "tap_status": test_tap_status();
+      "tap_start":  test_tap_start();
+      "tap_idcode": test_tap_idcode();
+      // Sign-off takes twelve runs at most, so the run of the release 1.0
+      // procedure begins with the identification and TAP reset checks.
+      "tap_legacy": begin
+        test_tap_idcode();
+        test_tap_legacy();
+      end
       "flush":      test_flush();
       "resets":     test_resets();
       "regport":    test_regport();
--- a/tests/unit/wiq_bist_tap_tb.sv
+++ b/tests/unit/wiq_bist_tap_tb.sv
@@ -345,13 +345,14 @@
     tap_step(1'b0, 1'b0, unused);
   endtask
 
+  // A length of 0 goes from Capture-DR through Exit1-DR to Update-DR
   task automatic tap_shift_dr(input int length, input logic [31:0] value, input int pause_after,
                               output logic [31:0] captured);
     logic unused;
     captured = '0;
     tap_step(1'b1, 1'b0, unused);
     tap_step(1'b0, 1'b0, unused);
-    tap_step(1'b0, 1'b0, unused);
+    tap_step(length == 0, 1'b0, unused);
     for (int i = 0; i < length; i++) begin
       tap_step(i == length - 1 || i == pause_after, value[i], captured[i]);
       if (i == pause_after && i != length - 1) begin
@@ -380,6 +381,7 @@
   logic [3:0]  instruction_captured;
   logic [31:0] data_captured;
   int          wait_count;
+  int          short_reads[5] = '{0, 1, 2, 28, 30};
 
   initial begin
     forced_start = 1'b0;
@@ -422,7 +424,7 @@
 
     // IDCODE after the TAP reset, with a pause in the shift
     tap_shift_dr(32, 32'h0, 15, data_captured);
-    check(data_captured == 32'h1575_1001, $sformatf("IDCODE %h", data_captured));
+    check(data_captured == 32'h2575_1001, $sformatf("IDCODE %h", data_captured));
 
     // BYPASS, by its own code and by an unused one
     tap_shift_ir(4'b1111, 1, instruction_captured);
@@ -436,12 +438,16 @@
     // Test-Logic-Reset selects IDCODE again
     tap_logic_reset();
     tap_shift_dr(32, 32'h0, -1, data_captured);
-    check(data_captured == 32'h1575_1001, "IDCODE after Test-Logic-Reset");
+    check(data_captured == 32'h2575_1001, "IDCODE after Test-Logic-Reset");
 
-    // BIST pass started through the TAP
+    // BIST pass started through MBIST_START, status read through MBIST
     tap_shift_ir(4'b1000, -1, instruction_captured);
     tap_shift_dr(29, 32'h1, -1, data_captured);
     check(data_captured[28:0] == 29'h0, $sformatf("status before BIST %h", data_captured));
+    check(!bist_start_level, "start level left low by a status read");
+    tap_shift_ir(4'b1001, -1, instruction_captured);
+    tap_shift_dr(1, 32'h1, -1, data_captured);
+    check(data_captured[0] == 1'b0, "start level captured low");
     check(bist_start_level, "start level set by Update-DR");
     wait_count = 0;
     while (!all_done && wait_count < 2000) begin
@@ -453,16 +459,18 @@
     check(wide_finish == 10 * WIDE_WORDS + 2, $sformatf("wide pass took %0d cycles", wide_finish));
     check(narrow_finish == 10 * NARROW_WORDS + 2, $sformatf("narrow pass took %0d cycles", narrow_finish));
     $display("BIST cycles from start to done: 64 words %0d, 32 words %0d", wide_finish, narrow_finish);
-    tap_shift_dr(29, 32'h1, -1, data_captured);
+    tap_shift_ir(4'b1000, -1, instruction_captured);
+    tap_shift_dr(29, 32'h0, -1, data_captured);
     check(data_captured[28:0] == 29'h1, $sformatf("status after clean pass %h", data_captured));
+    check(bist_start_level, "start level kept by a status read");
 
-    // A stuck bit, restarted by writing the start bit to zero and then to one
+    // A stuck bit, restarted by writing the start level to zero and then to one
     wide_stuck_mask = 64'h80;
-    tap_shift_dr(29, 32'h0, -1, data_captured);
-    check(!bist_start_level, "start level cleared");
-    tap_shift_dr(29, 32'h1, -1, data_captured);
-    check(data_captured[28:0] == 29'h1, "status read before the restart");
-    tap_idle(6);
+    tap_shift_ir(4'b1001, -1, instruction_captured);
+    tap_shift_dr(1, 32'h0, -1, data_captured);
+    check(data_captured[0] == 1'b1 && !bist_start_level, "start level cleared");
+    tap_shift_dr(1, 32'h1, -1, data_captured);
+    tap_shift_ir(4'b1000, -1, instruction_captured);
     check(wide_fail == 2'b10 && !wide_done, $sformatf("failure seen early in the run, fail %b done %b cycles %0d", wide_fail, wide_done, wide_cycles));
     tap_shift_dr(29, 32'h1, -1, data_captured);
     check(data_captured[28:0] == 29'h0, $sformatf("fail bits read as zero while done is low %h", data_captured));
@@ -476,6 +484,17 @@
     tap_shift_dr(29, 32'h1, -1, data_captured);
     check(data_captured[28:0] == 29'b1_0001, $sformatf("status with one failing SRAM %h", data_captured));
 
+    // Short status reads and one through Pause-DR leave the result and the start level
+    foreach (short_reads[i]) begin
+      tap_shift_dr(short_reads[i], 32'hffff_ffff, -1, data_captured);
+      wait_clk(20);
+      check(wide_done && narrow_done && wide_fail == 2'b10 && bist_start_level,
+            $sformatf("result kept over a status read of %0d bits", short_reads[i]));
+    end
+    tap_shift_dr(29, 32'hffff_ffff, 9, data_captured);
+    check(data_captured[28:0] == 29'b1_0001, $sformatf("status through Pause-DR %h", data_captured));
+    check(wide_done && bist_start_level, "result kept over a read through Pause-DR");
+
     // A start during a run restarts the march and clears the result
     forced_start = 1'b1;
     @(negedge clk);
@@ -496,6 +515,30 @@
     wait_clk(2);
     check(wide_fail == 2'b00 && wide_finish == 10 * WIDE_WORDS + 2, "restarted pass clean and complete");
 
+    // Done rising just ahead of Capture-DR has not passed its synchronizer, so the fail
+    // bits still read zero. The third falling edge of the scan is the one in Capture-DR.
+    wide_stuck_mask = 64'h80;
+    forced_start = 1'b1;
+    @(negedge clk);
+    forced_start = 1'b0;
+    wait_clk(200);
+    check(wide_fail == 2'b10 && !all_done, "failing run under way");
+    fork
+      begin
+        repeat (3) @(negedge tck);
+        force all_done = 1'b1;
+      end
+      tap_shift_dr(29, 32'h0, -1, data_captured);
+    join
+    release all_done;
+    check(data_captured[28:0] == 29'h0, $sformatf("fail bits read as zero as done rises %h", data_captured));
+    wait_count = 0;
+    while (!(wide_done && narrow_done) && wait_count < 2000) begin
+      @(negedge clk);
+      wait_count++;
+    end
+    wide_stuck_mask = '0;
+
     // The TAP's reset drops the start bit but keeps the clk domain's results
     trst_n = 1'b0;
     tap_idle(1);
@@ -520,6 +563,55 @@
     wait_clk(2);
     check(wide_read_data == '0 && narrow_read_data == '0, "SRAMs hold zeros after a pass");
 
+    // Scan-like load: done set and fail clear in both controllers, as a pattern can leave
+    // them. The load is released at once, and the result registers hold it while idle.
+    force u_wide_mbist.done   = 1'b1;
+    force u_narrow_mbist.done = 1'b1;
+    force u_wide_mbist.fail   = '0;
+    force u_narrow_mbist.fail = '0;
+    @(negedge clk);
+    release u_wide_mbist.done;
+    release u_narrow_mbist.done;
+    release u_wide_mbist.fail;
+    release u_narrow_mbist.fail;
+    wide_stuck_mask = 64'h4;
+    wait_clk(4);
+    check(all_done && all_fail == '0, "scan-like load of done and fail");
+
+    // Release 1.0's program starts nothing and reads the load as a pass
+    tap_shift_ir(4'b1000, -1, instruction_captured);
+    tap_shift_dr(29, 32'h0, -1, data_captured);
+    tap_shift_dr(29, 32'h1, -1, data_captured);
+    wait_clk(200);
+    check(!wide_active && !narrow_active && !bist_start_level, "release 1.0 program starts nothing");
+    tap_shift_dr(29, 32'h1, -1, data_captured);
+    check(data_captured[28:0] == 29'h1, $sformatf("release 1.0 program reads the load %h", data_captured));
+
+    // The 1.1 procedure reads done low after rst_n, and then the real result
+    tap_shift_ir(4'b0001, -1, instruction_captured);
+    tap_shift_dr(32, 32'h0, -1, data_captured);
+    check(data_captured[31:28] == 4'd2, $sformatf("IDCODE version %0d", data_captured[31:28]));
+    rst_n = 1'b0;
+    wait_clk(3);
+    rst_n = 1'b1;
+    wait_clk(4);
+    tap_shift_ir(4'b1000, -1, instruction_captured);
+    tap_shift_dr(29, 32'h0, -1, data_captured);
+    check(data_captured[28:0] == 29'h0, $sformatf("status after rst_n %h", data_captured));
+    tap_shift_ir(4'b1001, -1, instruction_captured);
+    tap_shift_dr(1, 32'h0, -1, data_captured);
+    tap_shift_dr(1, 32'h1, -1, data_captured);
+    tap_shift_ir(4'b1000, -1, instruction_captured);
+    wait_count = 0;
+    data_captured = '0;
+    while (!data_captured[0] && wait_count < 100) begin
+      tap_shift_dr(1, 32'h0, -1, data_captured);
+      wait_count++;
+    end
+    tap_shift_dr(29, 32'h0, -1, data_captured);
+    check(data_captured[28:0] == 29'b1_0001 && wide_finish == 10 * WIDE_WORDS + 2,
+          $sformatf("status after the real run %h", data_captured));
+
     if (errors == 0) begin
       $display("BENCH PASS");
     end else begin
