diff -ruN a/rtl/gsel_regfile.v b/rtl/gsel_regfile.v
--- a/rtl/gsel_regfile.v
+++ b/rtl/gsel_regfile.v
@@ -14,6 +14,9 @@
     input wire readout_busy,
     input wire [15:0] accepted_count,
     input wire [15:0] dropped_count,
+    input wire ro_valid,
+    input wire ro_ready,
+    input wire parity_error,
     output reg [3:0] cfg_valid,
     output reg cfg_write,
     output reg [7:0] cfg_addr,
@@ -52,6 +55,7 @@
     reg [2:0] step;
     reg [9:0] access_addr;
     reg [63:0] cfg_rdata_capture;
+    reg parity_seen;
 
     wire start = request_seen & ctl_running & ~ack_flag & ~busy;
     wire issue = busy & (step == 3'd0);
@@ -70,7 +74,7 @@
     assign partition_select[3] = channel_register ? (channel_partition == 2'd3) : lane_register & cfg_write;
 
     // read data sources
-    wire [15:0] status = {12'd0, readout_busy, events_held, armed};
+    wire [15:0] status = {11'd0, parity_seen, readout_busy, events_held, armed};
     wire [1:0] read_partition = channel_register ? channel_partition : 2'd0;
     wire [15:0] partition_data = cfg_rdata_capture[16 * read_partition +: 16];
     reg [15:0] local_data;
@@ -78,7 +82,7 @@
 
     always @(*) begin
         case (access_addr[1:0])
-            2'd0: local_data = 16'h65E1;
+            2'd0: local_data = 16'h65E2;
             2'd1: local_data = status;
             2'd2: local_data = accepted_count;
             default: local_data = dropped_count;
@@ -146,6 +150,20 @@
         end
     end
 
+    // parity flag, a parity word wins over a clear at the same edge
+    wire parity_transfer = ro_valid & ro_ready & parity_error;
+    wire parity_clear = done & cfg_write & local_register & (access_addr[1:0] == 2'd1) & cfg_wdata[4];
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            parity_seen <= 1'b0;
+        end else if (parity_transfer) begin
+            parity_seen <= 1'b1;
+        end else if (parity_clear) begin
+            parity_seen <= 1'b0;
+        end
+    end
+
     // Not reset on purpose. A clk reset may come while the ctl side is still capturing this
     // value for an acknowledge already under way, and a cleared value would be returned
     // as read data.
diff -ruN a/rtl/gsel_top.v b/rtl/gsel_top.v
--- a/rtl/gsel_top.v
+++ b/rtl/gsel_top.v
@@ -265,6 +265,9 @@
         .readout_busy(readout_busy),
         .accepted_count(accepted_count),
         .dropped_count(dropped_count),
+        .ro_valid(ro_valid),
+        .ro_ready(ro_ready),
+        .parity_error(ro_data[30]),
         .cfg_valid(cfg_valid),
         .cfg_write(cfg_write),
         .cfg_addr(cfg_addr),
