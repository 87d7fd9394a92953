diff --git a/a/tb/garwolin_vdi_tb.sv b/b/tb/garwolin_vdi_tb.sv
index 446b016..ea53b50 100644
--- a/a/tb/garwolin_vdi_tb.sv
+++ b/b/tb/garwolin_vdi_tb.sv
@@ -25,6 +25,8 @@ module garwolin_vdi_tb;
   localparam int OP_RESET_STREAM = 8'h13;
   localparam int OP_WATCHDOG = 8'h14;
   localparam int OP_RESET_QUEUE = 8'h15;
+  localparam int OP_CLEAR_SWEEP = 8'h16;
+  localparam int OP_CUT_COUNT = 8'h17;
 
   localparam logic [1:0] OKAY = 2'd0;
   localparam logic [1:0] ERROR = 2'd1;
@@ -34,6 +36,7 @@ module garwolin_vdi_tb;
   localparam logic [15:0] CTRL = 16'h0000;
   localparam logic [15:0] STATUS = 16'h0004;
   localparam logic [15:0] LINE = 16'h0008;
+  localparam logic [15:0] RESULT_COUNT = 16'h0020;
   localparam logic [15:0] MASK_BASE = 16'h8000;
   localparam logic [31:0] LINE_RESET = 32'h0001_0100;
 
@@ -102,6 +105,7 @@ module garwolin_vdi_tb;
 
   // RUN STATE
   string test_name;
+  string cases_dir;
   string group_name;
   real period_ns;
   int errors;
@@ -111,6 +115,7 @@ module garwolin_vdi_tb;
   bit checking;
   bit quiet_pixels;
   longint core_cycle;
+  real core_edge_ns;
   longint hclk_cycle;
   real watchdog_ns = 40.0e6;
 
@@ -198,6 +203,7 @@ module garwolin_vdi_tb;
       #0.2;
       core_clk = 1'b1;
       core_cycle++;
+      core_edge_ns = $realtime;
       #0.5;
       core_drive();
       #(period_ns / 2.0 - 0.5);
@@ -952,6 +958,78 @@ module garwolin_vdi_tb;
     end
   endtask
 
+  // RESULT_COUNT CLEAR SWEEP
+  // Reads and clearing writes leave from an hclk edge at one phase to core_clk, so that with the same
+  // gap before beat 2047 they reach the core in the same cycle relative to beat 3. The write must
+  // then leave 1 exactly when the read still saw the count before the record.
+  localparam real SWEEP_PHASE_NS = 2.0;
+  localparam int SWEEP_HCLK_WAIT = 4;
+  localparam int SWEEP_MAX_GAPS = 64;
+
+  task automatic clear_sweep(input int gaps, input logic [31:0] seed);
+    segment_t piece;
+    logic [1:0] response;
+    logic [31:0] count_before;
+    logic [31:0] count_after;
+    logic [31:0] during;
+    int id;
+    bit read_before [SWEEP_MAX_GAPS];
+    int first_one;
+    int zeros;
+    first_one = -1;
+    zeros = 0;
+    if (gaps > SWEEP_MAX_GAPS) begin
+      fail($sformatf("clear sweep of %0d gaps, at most %0d", gaps, SWEEP_MAX_GAPS));
+      return;
+    end
+    for (int gap = 0; gap < gaps; gap++) begin
+      for (int kind = 0; kind < 2; kind++) begin
+        ahb_call(0, RESULT_COUNT, 0, response, count_before);
+        piece = '{sop: 1'b1, tag: 12'd0, due: 1'b0, ratios: 1'b0, mode: 0, seed: seed, beats: 2047, gap: 0, repeats: 1};
+        pixel_queue.push_back(piece);
+        while (!pixels_idle())
+          @(posedge core_clk);
+
+        do
+          @(posedge ahb_hclk);
+        while ($realtime - core_edge_ns < SWEEP_PHASE_NS || $realtime - core_edge_ns >= SWEEP_PHASE_NS + 1.0);
+        gap_left = gap;
+        piece.sop = 1'b0;
+        piece.due = 1'b1;
+        piece.beats = 1;
+        pixel_queue.push_back(piece);
+        repeat (SWEEP_HCLK_WAIT)
+          @(posedge ahb_hclk);
+        id = ahb_push(transfer(kind == 1, RESULT_COUNT, 32'hffff_ffff));
+        ahb_wait(id);
+        while (!pixels_idle() || close_queue.size() > 0 || result_open)
+          @(posedge core_clk);
+
+        ahb_call(0, RESULT_COUNT, 0, response, count_after);
+        during = xfer_data[id];
+        check(xfer_resp[id] == OKAY, $sformatf("gap %0d: %s of RESULT_COUNT answered %0d", gap, kind == 1 ? "write" : "read", xfer_resp[id]));
+        if (kind == 0) begin
+          read_before[gap] = during == count_before;
+          check(during == count_before || during == count_before + 1,
+                $sformatf("gap %0d: RESULT_COUNT read %0d beside a record, expected %0d or %0d", gap, during, count_before, count_before + 1));
+          check(count_after == count_before + 1, $sformatf("gap %0d: RESULT_COUNT %0d after a record, expected %0d", gap, count_after, count_before + 1));
+        end else begin
+          check(count_after == 32'(read_before[gap]),
+                $sformatf("gap %0d: RESULT_COUNT %0d after a clearing write, expected %0d since the read with this gap saw the count %s the record",
+                          gap, count_after, read_before[gap], read_before[gap] ? "before" : "after"));
+          if (count_after == 1 && first_one < 0)
+            first_one = gap;
+          if (count_after == 0)
+            zeros++;
+        end
+      end
+    end
+    check(first_one >= 0 && zeros > 0, $sformatf("clear sweep: writes left 0 in %0d of %0d gaps, so it did not cross beat 3", zeros, gaps));
+    $display("clear sweep: %0d gaps, the write first lands in or before the cycle of beat 3 at gap %0d", gaps, first_one);
+    ahb_expect(1, RESULT_COUNT, 0, OKAY, 0);
+    ahb_expect(0, RESULT_COUNT, 0, OKAY, 0);
+  endtask
+
   // BUSY PROBE
   task automatic busy_check();
     real start;
@@ -1017,7 +1095,7 @@ module garwolin_vdi_tb;
     segment_t piece;
 
     if (command_mem[0][127:120] != 8'(OP_WATCHDOG)) begin
-      fail($sformatf("tests/cases/%s.hex is missing or does not start with a watchdog command", test_name));
+      fail($sformatf("%s/%s.hex is missing or does not start with a watchdog command", cases_dir, test_name));
       return;
     end
     for (int pc = 0; pc < 16384; pc++) begin
@@ -1125,6 +1203,8 @@ module garwolin_vdi_tb;
           constant_known = 1'b0;
           reset_queue(b, int'(c), int'(d));
         end
+        OP_CLEAR_SWEEP: clear_sweep(int'(a), b);
+        OP_CUT_COUNT: check(results_dropped == int'(a), $sformatf("%0d results cut by a core reset, expected %0d", results_dropped, a));
         OP_WATCHDOG: watchdog_ns = real'(a) * 1.0e3;
         OP_GROUP: begin
           end_group();
@@ -1215,6 +1295,8 @@ module garwolin_vdi_tb;
       period_ns = 9.523;
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
+    if (!$value$plusargs("cases=%s", cases_dir))
+      cases_dir = "tests/cases";
 
     // Both resets from time zero, at least at their minimum lengths
     core_rst_n = 1'b0;
@@ -1231,8 +1313,8 @@ module garwolin_vdi_tb;
     ahb_hwdata = 32'h0;
     drive_bus_idle();
 
-    $readmemh($sformatf("tests/cases/%s.hex", test_name), command_mem);
-    $readmemh($sformatf("tests/cases/%s_results.hex", test_name), result_mem);
+    $readmemh($sformatf("%s/%s.hex", cases_dir, test_name), command_mem);
+    $readmemh($sformatf("%s/%s_results.hex", cases_dir, test_name), result_mem);
     $display("garwolin_vdi_tb: test %s, core_clk %0.3f ns, ahb_hclk %0.1f ns", test_name, period_ns, HCLK_PERIOD);
 
     core_cycles(4);
