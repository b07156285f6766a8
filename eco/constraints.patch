--- a/constraints/tfec_slice.eco.sdc
+++ b/constraints/tfec_slice.eco.sdc
@@ -0,0 +1,25 @@
+# degrade indication crossings (release 1.2); read after each mode's own constraints. Times in ps.
+# u_ring is a unit that synthesis keeps apart (u_ring/name there, u_ring.name in the netlist);
+# u_deg is flattened into the top, so its cells are u_deg.name everywhere.
+set unit .
+if {[info exists unit_separator]} {
+  set unit $unit_separator
+}
+
+# ring to core: DEG_THRESH load toggle into a two-flop synchroniser. The bound of one core cycle
+# keeps the metastability window of the first stage; hold is not checked across unrelated clocks.
+set deg_tgl_to_core [get_pins u_deg.u_sync_deg_tgl.meta*/D]
+set_max_delay 930 -ignore_clock_latency -from [get_clocks ring_clk] -to $deg_tgl_to_core
+set_false_path -hold -from [get_clocks ring_clk] -to $deg_tgl_to_core
+
+# ring to core: DEG_THRESH data, written in the same ring edge as the toggle and then held for at
+# least 6 ring cycles. The core copy takes it two or three core edges after the toggle reaches its
+# synchroniser, so a bound of one core cycle leaves at least one cycle of margin.
+set deg_thresh [get_cells u_ring${unit}rg_deg_thresh*]
+set_max_delay 930 -ignore_clock_latency -from $deg_thresh -to [get_clocks core_clk]
+set_false_path -hold -from $deg_thresh -to [get_clocks core_clk]
+
+# core to ring: degrade state into a two-flop synchroniser, bounded as the toggle.
+set degrade_to_ring [get_pins u_ring${unit}u_sync_degrade.meta*/D]
+set_max_delay 930 -ignore_clock_latency -from [get_clocks core_clk] -to $degrade_to_ring
+set_false_path -hold -from [get_clocks core_clk] -to $degrade_to_ring
