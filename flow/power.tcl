# power of one bench run at the typical corner, from its gate-level activity over the run's
# steady-state window
source flow/common.tcl
set_thread_count $::env(FLOW_THREADS)
set out $::env(FLOW_OUT)

# design
read_views TT
read_def $::env(FLOW_DEF)
set spef $::env(FLOW_SPEF)
set ::clock_tree_built [expr {$spef ne ""}]
read_sdc $::env(FLOW_SDC)

# parasitics: extracted when given, else estimated from the placement
if {$spef ne ""} {
  read_spef $spef
  puts "power: parasitics $spef"
} else {
  set_wire_values
  estimate_parasitics -placement
  puts "power: parasitics estimated from placement"
}

# activity over the window, in the dump's picoseconds
read_vcd -scope $::env(FLOW_VCD_SCOPE) -begin_time $::env(FLOW_FROM_PS) -end_time $::env(FLOW_TO_PS) \
  $::env(FLOW_VCD)
report_activity_annotation > $out.annotation.rpt
report_activity_annotation -report_unannotated > $out.unannotated.rpt

# power by group, and of each standard cell
report_power -digits 6 > $out.power.rpt
report_power -instances [get_cells * -filter "ref_name !~ fakeram*"] -digits 6 > $out.cells.rpt
puts "power: done"
