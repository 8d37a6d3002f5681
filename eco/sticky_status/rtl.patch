diff -ru a/rtl/capture/trc_cfg_regs.v b/rtl/capture/trc_cfg_regs.v
--- a/rtl/capture/trc_cfg_regs.v
+++ b/rtl/capture/trc_cfg_regs.v
@@ -108,6 +108,19 @@
         .count(line_drop_count)
     );
 
+    // LINE_LOST (STATUS bit 5, release 1.3): sticky, set in every cycle that drops a line (the cycle
+    // whose drop LINE_DROP_COUNT counts), cleared by a STATUS write with bit 5 and byte strobe 0 at 1;
+    // a drop in the cycle of the clear wins
+    reg line_lost;
+    wire line_lost_clear = write & hit_status & req_strb[0] & req_wdata[5];
+
+    always @(posedge clk) begin
+        if (rst)
+            line_lost <= 1'b0;
+        else
+            line_lost <= line_drop_inc | (line_lost & ~line_lost_clear);
+    end
+
     // glitch widths, one clock gate per word; reset runs through the gates
     genvar w;
     generate
@@ -149,7 +162,7 @@
         if (hit_timeout)
             read_word = {16'd0, cfg_idle_timeout};
         if (hit_status)
-            read_word = {27'd0, bank_state, cfg_enable};
+            read_word = {26'd0, line_lost, bank_state, cfg_enable};
         if (hit_drop)
             read_word = drop_count;
         if (hit_mark)
diff -ru a/rtl/top/laterite_trc.v b/rtl/top/laterite_trc.v
--- a/rtl/top/laterite_trc.v
+++ b/rtl/top/laterite_trc.v
@@ -102,6 +102,9 @@
   wire core_rst;
   wire lock_lost;
   wire lock_lost_clear;
+  wire stream_stall;
+  wire stream_stall_set;
+  wire stream_stall_clear;
 
   trc_sync2 u_lock_sync (
     .clk (core_clk),
@@ -114,9 +117,12 @@
     .rst_n           (rst_n),
     .lock            (lock),
     .lock_lost_clear (lock_lost_clear),
+    .stream_stall_set   (stream_stall_set),
+    .stream_stall_clear (stream_stall_clear),
     .rst_n_q         (rst_n_q),
     .core_rst        (core_rst),
-    .lock_lost       (lock_lost)
+    .lock_lost       (lock_lost),
+    .stream_stall    (stream_stall)
   );
 
   trc_axi_clock_ctrl u_axi_clock_ctrl (
@@ -562,6 +568,7 @@
     .line_instance  (line_instance),
     .line_data      (line_data),
     .fill           (fifo_fill),
+    .stream_stall   (stream_stall_set),
     .trace_ready    (trace_ready),
     .trace_valid    (trace_valid),
     .trace_data     (trace_data),
@@ -634,6 +641,8 @@
     .lock            (lock),
     .lock_lost       (lock_lost),
     .lock_lost_clear (lock_lost_clear),
+    .stream_stall       (stream_stall),
+    .stream_stall_clear (stream_stall_clear),
     .timestamp       (timestamp),
     .lines_sw        (lines_sw),
     .lines_se        (lines_se),
diff -ru a/rtl/top/trc_axi_regs.v b/rtl/top/trc_axi_regs.v
--- a/rtl/top/trc_axi_regs.v
+++ b/rtl/top/trc_axi_regs.v
@@ -28,6 +28,8 @@
   input             lock,
   input             lock_lost,
   output reg        lock_lost_clear,
+  input             stream_stall,
+  output            stream_stall_clear,
   input      [63:0] timestamp,
   input      [31:0] lines_sw,
   input      [31:0] lines_se,
@@ -89,7 +91,7 @@
   always @(*) begin
     case (word)
       10'h000: top_rdata = ID_VALUE;
-      10'h001: top_rdata = {30'd0, lock_lost, lock};
+      10'h001: top_rdata = {29'd0, stream_stall, lock_lost, lock};
       10'h002: top_rdata = timestamp[31:0];
       10'h003: top_rdata = timestamp_high;
       10'h004: top_rdata = lines_sw;
@@ -193,6 +195,9 @@
     lock_lost_clear <= state == DECODE && !rst && write && status_word && top_window && strb[0] && wdata[1];
   end
 
+  // STREAM_STALL's clear (release 1.3) acts at the edge that decodes the write
+  assign stream_stall_clear = state == DECODE && !rst && write && status_word && top_window && strb[0] && wdata[2];
+
   always @(posedge clk) begin
     if (rst) begin
       timestamp_high <= 32'd0;
diff -ru a/rtl/top/trc_reset_ctrl.v b/rtl/top/trc_reset_ctrl.v
--- a/rtl/top/trc_reset_ctrl.v
+++ b/rtl/top/trc_reset_ctrl.v
@@ -4,9 +4,12 @@
   input      rst_n,
   input      lock,
   input      lock_lost_clear,
+  input      stream_stall_set,
+  input      stream_stall_clear,
   output reg rst_n_q,
   output reg core_rst,
-  output reg lock_lost
+  output reg lock_lost,
+  output reg stream_stall
 );
 
   reg       lock_prev;
@@ -47,4 +50,14 @@
     end
   end
 
+  // STREAM_STALL sticky bit (release 1.3), cleared like LOCK_LOST by rst_n and the W1C write only,
+  // so the lock-loss reset keeps it; a set in the cycle of the clear wins
+  always @(posedge clk) begin
+    if (!rst_n_q) begin
+      stream_stall <= 1'b0;
+    end else begin
+      stream_stall <= stream_stall_set | (stream_stall & ~stream_stall_clear);
+    end
+  end
+
 endmodule
diff -ru a/rtl/top/trc_trace_fifo.v b/rtl/top/trc_trace_fifo.v
--- a/rtl/top/trc_trace_fifo.v
+++ b/rtl/top/trc_trace_fifo.v
@@ -18,6 +18,7 @@
   input        [1:0] line_instance,
   input      [255:0] line_data,
   output reg   [4:0] fill,
+  output             stream_stall,
 
   // Trace stream
   input              trace_ready,
@@ -40,6 +41,10 @@
   reg   [1:0] sent_instance;
 
   wire         load = (!trace_valid || trace_ready) && (fill != 5'd0);
+
+  // STREAM_STALL's set (release 1.3): the array is full and the stream holds the output registers, so
+  // no line can move on and the arbiter has no room to request
+  assign stream_stall = (fill >= DEPTH) && trace_valid && !trace_ready;
   wire [258:0] head = entries[read_index];
 
   // Storage
