deliberate test bug: the core's copy of DEG_THRESH is neither cleared by the core reset nor held at 0 while core up is low, so it keeps the value from before a reset (design review DR-15). Caught by bench run: reset
--- a/build/eco/src/rtl/tfec_degrade.sv
+++ b/build/eco/src/rtl/tfec_degrade.sv
@@ -47,10 +47,8 @@
   always_ff @(posedge gclk_thresh) begin
     if (rst) begin
       tgl_seen <= 1'b0;
-      thresh   <= 16'd0;
     end else if (!core_up) begin
       tgl_seen <= tgl_sync;
-      thresh   <= 16'd0;
     end else begin
       tgl_seen <= tgl_sync;
       thresh   <= rg_deg_thresh;
