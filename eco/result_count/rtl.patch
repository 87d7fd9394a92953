diff --git a/a/rtl/garwolin_vdi.sv b/b/rtl/garwolin_vdi.sv
index adc3a1e..e1cf7ab 100644
--- a/a/rtl/garwolin_vdi.sv
+++ b/b/rtl/garwolin_vdi.sv
@@ -124,6 +124,7 @@ module garwolin_vdi #(
   logic [4:0]           line_passes;
   logic [NUM_MASKS-1:0] mask_enable;
   logic                 started_clear;
+  logic                 record_sent;
 
   vdi_regs #(
     .NUM_MASKS (NUM_MASKS)
@@ -133,6 +134,7 @@ module garwolin_vdi #(
     .access_start   (access_start),
     .access_window  (access_address[13]),
     .access_offset  (access_address[2:0]),
+    .access_result  (access_address[3]),
     .access_write   (access_write),
     .access_wdata   (access_wdata),
     .answer_valid   (answer_valid),
@@ -145,6 +147,7 @@ module garwolin_vdi #(
     .orphan_event   (orphan_event),
     .tag_event      (tag_event),
     .sat_event      (sat_event),
+    .record_event   (record_sent),
     .enable         (enable),
     .line_length    (line_length),
     .line_passes    (line_passes),
@@ -355,6 +358,8 @@ module garwolin_vdi #(
     .res_data  (res_data)
   );
 
+  assign record_sent = res_valid & (res_beat == 2'd3);
+
   assign scan_out = 8'd0;
 
 endmodule
diff --git a/a/rtl/vdi_ahb_slave.sv b/b/rtl/vdi_ahb_slave.sv
index 6a52e14..eb1323c 100644
--- a/a/rtl/vdi_ahb_slave.sv
+++ b/b/rtl/vdi_ahb_slave.sv
@@ -46,7 +46,7 @@ module vdi_ahb_slave (
   logic refused;
 
   assign accept   = ahb_hsel & ahb_htrans[1] & ahb_hready;
-  assign unmapped = ~ahb_haddr[15] & (ahb_haddr[14:5] != 10'd0);
+  assign unmapped = ~ahb_haddr[15] & (ahb_haddr[14:5] != 10'd0) & (ahb_haddr[14:2] != 13'h0008);
   assign refused  = (ahb_hsize != 3'b010) | (ahb_haddr[1:0] != 2'b00) | unmapped | ~host_core_ready;
 
   always_ff @(posedge ahb_hclk) begin
diff --git a/a/rtl/vdi_regs.sv b/b/rtl/vdi_regs.sv
index 8256130..849ffdf 100644
--- a/a/rtl/vdi_regs.sv
+++ b/b/rtl/vdi_regs.sv
@@ -7,6 +7,7 @@ module vdi_regs #(
   input  logic                 access_start,
   input  logic                 access_window,
   input  logic [2:0]           access_offset,
+  input  logic                 access_result,   // word 0x20 outside the mask window
   input  logic                 access_write,
   // Register fields use only some of the data bits.
   /* verilator lint_off UNUSEDSIGNAL */
@@ -22,6 +23,7 @@ module vdi_regs #(
   input  logic                 orphan_event,
   input  logic                 tag_event,
   input  logic                 sat_event,
+  input  logic                 record_event,
   output logic                 enable,
   output logic [8:0]           line_length,
   output logic [4:0]           line_passes,
@@ -42,9 +44,13 @@ module vdi_regs #(
   logic [4:0]           sticky_q;       // access error, saturated, tag error, orphan, aborted
   logic [15:0]          count_q [4];    // abort, orphan, tag, saturation
   logic [3:0]           mask_stage_q;
+  logic [15:0]          result_count_q;
 
   // DECODE
   logic       idle;
+  logic       result_access;
+  logic       register_write;
+  logic       result_write;
   logic       write;
   logic [7:0] reg_write;
   logic       length_ok;
@@ -52,8 +58,13 @@ module vdi_regs #(
   logic       refused;
   logic       mask_go;
 
+  // Word 0x20 has the low offset bits of CTRL, so a write to RESULT_COUNT is kept from the other registers.
+  assign result_access  = access_result & ~access_window;
+  assign register_write = access_write & ~result_access;
+  assign result_write   = access_start & access_write & result_access;
+
   assign idle      = ~enable_q & ~busy;
-  assign write     = access_start & access_write & ~access_window;
+  assign write     = access_start & register_write & ~access_window;
   assign reg_write = {8{write}} & (8'd1 << access_offset);
   assign length_ok = (access_wdata[8:0] != 9'd0) & (access_wdata[8:0] <= 9'd256);
   assign passes_ok = (access_wdata[20:16] != 5'd0) & (access_wdata[20:16] <= 5'd16);
@@ -62,9 +73,9 @@ module vdi_regs #(
     refused = 1'b0;
     if (access_window) begin
       refused = ~idle;
-    end else if (access_write && access_offset == REG_LINE) begin
+    end else if (register_write && access_offset == REG_LINE) begin
       refused = ~idle | ~length_ok | ~passes_ok;
-    end else if (access_write && access_offset == REG_MASK_ENABLE) begin
+    end else if (register_write && access_offset == REG_MASK_ENABLE) begin
       refused = ~idle;
     end
   end
@@ -134,6 +145,17 @@ module vdi_regs #(
     end
   end
 
+  // Records whose fourth beat has left on the result port
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      result_count_q <= 16'd0;
+    end else if (result_write) begin
+      result_count_q <= {15'd0, record_event};
+    end else if (record_event && result_count_q != 16'hFFFF) begin
+      result_count_q <= result_count_q + 16'd1;
+    end
+  end
+
   // ANSWER
   logic [31:0] read_data;
   logic [15:0] count_read;
@@ -151,7 +173,15 @@ module vdi_regs #(
   end
 
   assign answer_valid = (access_start & ~mask_go) | mask_stage_q[3];
-  assign answer_rdata = mask_stage_q[3] ? mask_rdata : read_data;
+  always_comb begin
+    if (mask_stage_q[3]) begin
+      answer_rdata = mask_rdata;
+    end else if (result_access) begin
+      answer_rdata = {16'd0, result_count_q};
+    end else begin
+      answer_rdata = read_data;
+    end
+  end
   assign answer_error = access_start & refused;
 
   assign enable        = enable_q;
diff --git a/a/rtl/vdi_result_out.sv b/b/rtl/vdi_result_out.sv
index f730dcc..0d7e08a 100644
--- a/a/rtl/vdi_result_out.sv
+++ b/b/rtl/vdi_result_out.sv
@@ -17,7 +17,8 @@ module vdi_result_out (
   logic       advance;
   logic [1:0] beat_next;
 
-  assign advance   = start | (valid_q & (beat_q != 2'd3));
+  // Nothing loads in the cycle of a core reset, so the port keeps the last beat.
+  assign advance   = reset_n & (start | (valid_q & (beat_q != 2'd3)));
   assign beat_next = start ? 2'd0 : beat_q + 2'd1;
 
   always_ff @(posedge clk) begin
