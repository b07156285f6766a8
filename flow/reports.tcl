# reports of the placed layout at the slow corner in the functional mode
source flow/common.tcl
read_views SS
read_db $::env(FLOW_IN)
read_sdc $::env(FLOW_SDC)
set_wire_values
set_routing_layers -signal M2-M7 -clock M4-M7
set out $::env(FLOW_OUT)

# timing on placement wires, ideal clocks
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $out/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
set wns [worst_slack -max]
set tns [total_negative_slack -max]

# congestion: a global route, with the overflow left in place
global_route -verbose -allow_congestion -congestion_iterations 30 -congestion_report_file $out/congestion.rpt

# figures
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set macro_area 0.0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] ne "CORE_WELLTAP"} {
      incr cells
      if {[string match *_SL [$master getName]]} {
        incr slvt
      }
    }
  }
}
# each unit's spread: its cells' area against the area of the box around them
set units [open $out/units.rpt w]
puts $units [format "%-10s %7s %9s %23s %9s" unit cells "area um2" "box um (x0 y0 x1 y1)" "fill %"]
foreach unit {u_front u_isyn u_ikes u_ichien u_ibuf u_dintl u_osyn u_oera u_okes u_ochien u_obuf u_out u_regs u_ring} {
  set count 0
  set area 0.0
  set box {1e9 1e9 -1e9 -1e9}
  foreach inst [$block getInsts] {
    if {[string first "$unit." [$inst getName]] != 0 || [[$inst getMaster] isBlock]} {
      continue
    }
    set master [$inst getMaster]
    incr count
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    lassign [$inst getLocation] x y
    set box [list [expr {min([lindex $box 0], $x)}] [expr {min([lindex $box 1], $y)}] \
      [expr {max([lindex $box 2], $x)}] [expr {max([lindex $box 3], $y)}]]
  }
  lassign [lmap value $box { expr {$value / double($dbu)} }] x0 y0 x1 y1
  puts $units [format "%-10s %7d %9.0f %5.0f %5.0f %5.0f %5.0f %9.1f" $unit $count $area $x0 $y0 $x1 $y1 \
    [expr {100.0 * $area / max(1.0, ($x1 - $x0) * ($y1 - $y0))}]]
}
close $units

set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set summary [open $out/summary.rpt w]
puts $summary [format "outline (die)      %.3f x %.3f um" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts $summary [format "core               %.3f x %.3f um, %.0f um2" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $core_area]
puts $summary [format "placed cells       %d (taps excluded), SLVT %.1f%%" $cells [expr {100.0 * $slvt / $cells}]]
puts $summary [format "cell area          %.0f um2, macros %.0f um2" $cell_area $macro_area]
puts $summary [format "utilisation        %.1f%%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "setup WNS, TNS     %.1f ps, %.1f ps (SS, func, ideal clocks, placement wires)" $wns $tns]
close $summary
