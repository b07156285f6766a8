deliberate test bug: a flagged inner word counts 8 in the block degrade count instead of 9. Caught by bench runs: limits, erasures, alarm
--- a/build/eco/src/rtl/tfec_degrade.sv
+++ b/build/eco/src/rtl/tfec_degrade.sv
@@ -16,7 +16,7 @@
 );
 
   localparam logic [6:0] WORD_83 = 7'd83;
-  localparam logic [3:0] FLAG_WEIGHT = 4'd9;
+  localparam logic [3:0] FLAG_WEIGHT = 4'd8;
 
   // ---------------------------------------------------------------------------
   // threshold copy, loaded by the synchronised toggle
