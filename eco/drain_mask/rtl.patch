diff -ru a/rtl/top/laterite_trc.v b/rtl/top/laterite_trc.v
--- a/rtl/top/laterite_trc.v
+++ b/rtl/top/laterite_trc.v
@@ -514,6 +514,7 @@
   wire  [31:0] lines_se;
   wire  [31:0] lines_nw;
   wire  [31:0] lines_ne;
+  wire   [3:0] drain_mask;
   wire   [9:0] wait_sw;
   wire   [9:0] wait_se;
   wire   [9:0] wait_nw;
@@ -531,6 +532,7 @@
     .avail_nw (avail[2]),
     .avail_ne (avail[3]),
     .fill     (fifo_fill),
+    .mask     (drain_mask),
     .drn_req  (drn_req),
     .wait_sw  (wait_sw),
     .wait_se  (wait_se),
@@ -641,6 +643,7 @@
     .wait_se         (wait_se),
     .wait_nw         (wait_nw),
     .wait_ne         (wait_ne),
+    .drain_mask      (drain_mask),
     .cfg_req_valid   (cfg_req_valid),
     .cfg_req_write   (cfg_req_write),
     .cfg_req_addr    (cfg_req_addr),
diff -ru a/rtl/top/trc_axi_regs.v b/rtl/top/trc_axi_regs.v
--- a/rtl/top/trc_axi_regs.v
+++ b/rtl/top/trc_axi_regs.v
@@ -37,6 +37,7 @@
   input       [9:0] wait_se,
   input       [9:0] wait_nw,
   input       [9:0] wait_ne,
+  output reg  [3:0] drain_mask,
 
   // Configuration requests, shared fields and one valid per instance
   output reg  [3:0] cfg_req_valid,
@@ -81,6 +82,7 @@
   wire        decode_error = addr[15:12] >= 4'd5;
   wire        status_word = word == 10'h001;
   wire        ts_low_word = word == 10'h002;
+  wire        mask_word = word == 10'h00C;
 
   // Top register read data
   reg [31:0] top_rdata;
@@ -98,6 +100,7 @@
       10'h009: top_rdata = {22'd0, wait_se};
       10'h00A: top_rdata = {22'd0, wait_nw};
       10'h00B: top_rdata = {22'd0, wait_ne};
+      10'h00C: top_rdata = {28'd0, drain_mask};
       default: top_rdata = 32'd0;
     endcase
   end
@@ -198,6 +201,14 @@
     end
   end
 
+  always @(posedge clk) begin
+    if (rst) begin
+      drain_mask <= 4'hF;
+    end else if (state == DECODE && write && top_window && mask_word && strb[0]) begin
+      drain_mask <= wdata[3:0];
+    end
+  end
+
   // Configuration request
   always @(posedge clk) begin
     if (rst) begin
diff -ru a/rtl/top/trc_drain_arbiter.v b/rtl/top/trc_drain_arbiter.v
--- a/rtl/top/trc_drain_arbiter.v
+++ b/rtl/top/trc_drain_arbiter.v
@@ -4,7 +4,9 @@
 // end, is above its requests that drn_avail does not yet show. Grants go
 // round-robin (0, 1, 2, 3) to instances with lines waiting, for up to 32
 // lines each, and one request leaves per cycle while the output FIFO has
-// room for every line in flight plus the new one.
+// room for every line in flight plus the new one. An instance whose bit of
+// mask is 0 counts as having no lines waiting, and its grant ends at once,
+// even in a cycle that issues nothing.
 module trc_drain_arbiter #(
   parameter DEPTH = 12,
   parameter ROUND_TRIP = 9,
@@ -17,6 +19,7 @@
   input      [9:0] avail_nw,
   input      [9:0] avail_ne,
   input      [4:0] fill,
+  input      [3:0] mask,
   output reg [3:0] drn_req,
   output     [9:0] wait_sw,
   output     [9:0] wait_se,
@@ -57,7 +60,7 @@
 
   always @(*) begin
     for (k = 0; k < 4; k = k + 1) begin
-      waiting[k] = unrequested[k] != 10'd0;
+      waiting[k] = mask[k] && unrequested[k] != 10'd0;
     end
   end
 
@@ -109,6 +112,8 @@
     end else if (issue) begin
       grant <= pick;
       quantum <= keep ? quantum + 6'd1 : 6'd1;
+    end else if (!mask[grant]) begin
+      quantum <= 6'd32;
     end
   end
 
