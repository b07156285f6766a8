# ECO stage 4, route, second part (layout tool): incremental routing of the nets that eco/unroute.py
# left without wires. The layout tool's router is the release flow's (flow/route.tcl): it loads the
# sound wires of the design and routes the nets without them. Views, layers and constraints as in
# flow/route.tcl; the database comes as DEF, the hand-over between OpenROAD and the layout tool.
# The first global route builds the router's grid and routes only the nets without wires, which gives
# them their guides. The incremental round that follows (global_route -start_incremental, each driver
# taken off its net and put back, -end_incremental) reroutes none of them (GRT-0009: 0 nets): a pin put
# back on the same net is no edit to the global router. It stays as the ECO round of the closing notes.
# Settings: ECO_IN (DEF of eco/unroute.py), ECO_NETS (its list of nets), ECO_OUT (path without suffix),
# FLOW_SDC, ECO_SDC (optional), FLOW_DONT_USE, FLOW_THREADS.
source flow/common.tcl
source flow/corners.tcl
read_corner_views {SS FF}
read_def $::env(ECO_IN)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
if {[info exists ::env(ECO_SDC)] && $::env(ECO_SDC) ne ""} {
  read_sdc $::env(ECO_SDC)
}
set_wire_values
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use $::env(FLOW_DONT_USE)
set out $::env(ECO_OUT)
set dir [file dirname $out]
set block [ord::get_db_block]

set handle [open $::env(ECO_NETS)]
set names [split [string trim [read $handle]] "\n"]
close $handle
set nets {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "route: no net $name"
  }
  lappend nets $net
}
puts "route: [llength $nets] nets to route"

# the global router's grid and the guides of the nets without wires, then the incremental round on them
global_route -verbose -congestion_report_file $dir/congestion.rpt
global_route -start_incremental
set marked 0
foreach net $nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $net
      incr marked
      break
    }
  }
}
global_route -end_incremental -verbose
puts "route: $marked nets marked for the incremental global route"

# antennas, as flow/route.tcl: the kit's LEF has no antenna rules, so this counts nothing unless they change
set antennas [check_antennas]
puts "route: check_antennas before detailed route: $antennas"
if {$antennas > 0} {
  repair_antennas "" -jumper_only
}
detailed_route -output_drc $dir/route_drc.rpt -verbose 1
set antennas [check_antennas]
puts "route: check_antennas after detailed route: $antennas"
set faults [check_wiring]
puts "route: wiring faults: $faults"
set unrouted 0
foreach net $nets {
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
    puts "route: unrouted [$net getName]"
  }
}
puts "route: unrouted nets: $unrouted"
write_db $out.odb
write_def $out.def
detailed_route -check_only -output_drc $dir/drc.rpt
set violations 0
if {[file exists $dir/drc.rpt]} {
  set handle [open $dir/drc.rpt]
  foreach line [split [read $handle] "\n"] {
    if {[string match "violation type*" $line]} {
      incr violations
    }
  }
  close $handle
}
puts "route: DRC violations: $violations"
if {$violations > 0 || $unrouted > 0 || $antennas > 0} {
  error "route: $violations DRC violations, $unrouted unrouted nets, $antennas antenna nets"
}
