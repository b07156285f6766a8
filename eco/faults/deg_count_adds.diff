deliberate test bug: the block degrade count adds at word 0 instead of loading, so earlier and dropped blocks stay in it (design review DR-17). Caught by bench runs: limits, erasures, gaps, alarm
--- a/build/eco/src/rtl/tfec_degrade.sv
+++ b/build/eco/src/rtl/tfec_degrade.sv
@@ -67,7 +67,7 @@
   logic       gclk_count;
 
   assign weight   = ib_stat_flag ? FLAG_WEIGHT : ib_stat_cnt;
-  assign base     = (ib_stat_word == 7'd0) ? 10'd0 : count;
+  assign base     = count;
   assign count_nx = base + {6'd0, weight};
 
   tfec_cg u_cg_count (
