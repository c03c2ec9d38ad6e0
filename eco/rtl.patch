--- a/rtl/roc_frame_assembler.sv
+++ b/rtl/roc_frame_assembler.sv
@@ -55,6 +55,7 @@
   logic [15:0]         frame_number;
   logic [15:0]         hit_count;
   logic [15:0]         drop_count;
+  logic [3:0]          lane_dropped;
   logic [15:0]         crc;
 
   logic                hold_valid;
@@ -115,7 +116,7 @@
   logic [15:0]         crc_body;
   logic [15:0]         crc_trailer;
 
-  assign header     = {frame_start, frame_k - 4'd8, in_sort, 4'd0, frame_number};
+  assign header     = {frame_start, frame_k - 4'd8, in_sort, lane_dropped, frame_number};
   assign hit_record = {hold_hit[HIT_BITS-1:1], hold_hit[0] | hold_late};
   assign body       = (state == STATE_HEADER) ? header : hit_record;
 
@@ -270,6 +271,21 @@
     end
   end
 
+  // Lanes with drops since the last header. The flags are outside the scan
+  // chains and clear while the register gates are open, so that a scan load
+  // leaves them at 0.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      lane_dropped <= '0;
+    end else if (run_start || gate_open) begin
+      lane_dropped <= '0;
+    end else if (write_header) begin
+      lane_dropped <= drop;
+    end else begin
+      lane_dropped <= lane_dropped | drop;
+    end
+  end
+
   assign idle = (state == STATE_IDLE) & ~hold_valid;
 
 endmodule
