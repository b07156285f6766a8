deliberate test bug: the degrade state compares the block count with >= instead of >, so a count equal to DEG_THRESH sets it. Caught by bench runs: limits, erasures
--- a/build/eco/src/rtl/tfec_degrade.sv
+++ b/build/eco/src/rtl/tfec_degrade.sv
@@ -92,7 +92,7 @@
   logic gclk_state;
 
   assign block_end = ib_stat_valid & (ib_stat_word == WORD_83);
-  assign over      = (thresh != 16'd0) & ({6'd0, count_nx} > thresh);
+  assign over      = (thresh != 16'd0) & ({6'd0, count_nx} >= thresh);
 
   tfec_cg u_cg_state (
     .clk  (clk),
