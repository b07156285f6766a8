deliberate test bug: the degrade state is not cleared by a port disable and is taken with the port disabled. Caught by bench run: alarm
--- a/build/eco/src/rtl/tfec_degrade.sv
+++ b/build/eco/src/rtl/tfec_degrade.sv
@@ -96,13 +96,13 @@
 
   tfec_cg u_cg_state (
     .clk  (clk),
-    .en   (rst | ~port_en | block_end),
+    .en   (rst | block_end),
     .te   (scan_en),
     .gclk (gclk_state)
   );
 
   always_ff @(posedge gclk_state) begin
-    if (rst | ~port_en) begin
+    if (rst) begin
       rg_degrade <= 1'b0;
     end else begin
       rg_degrade <= over;
