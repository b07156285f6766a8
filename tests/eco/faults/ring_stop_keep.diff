deliberate test bug: the ring node's packet state (position, serve, write) takes no ring reset, so a packet whose byte 0 arrives at the first edge after a ring_clk restart is served across the reset at the second edge and its write takes effect. Caught by check: no-effect
--- a/rtl/tfec_ring.sv
+++ b/rtl/tfec_ring.sv
@@ -90,18 +90,12 @@
   end
 
   always_ff @(posedge clk) begin
-    if (rst) begin
-      pos   <= 3'd6;
+    pos <= pos_nx;
+    if (byte0) begin
+      serve <= serve_nx;
+      write <= ring_in_data[6];
+    end else if (pos == 3'd6) begin
       serve <= 1'b0;
-      write <= 1'b0;
-    end else begin
-      pos <= pos_nx;
-      if (byte0) begin
-        serve <= serve_nx;
-        write <= ring_in_data[6];
-      end else if (pos == 3'd6) begin
-        serve <= 1'b0;
-      end
     end
   end
 
