deliberate test bug: DEG_THRESH is not cleared by the ring reset or while the ring sees core up low (the load toggle is). Caught by bench run: reset
--- a/build/eco/src/rtl/tfec_ring.sv
+++ b/build/eco/src/rtl/tfec_ring.sv
@@ -225,7 +225,6 @@
 
   always_ff @(posedge gclk_deg) begin
     if (ctrl_clr) begin
-      rg_deg_thresh <= 16'd0;
       rg_deg_tgl    <= 1'b0;
     end else begin
       rg_deg_thresh <= wvalue[15:0];
