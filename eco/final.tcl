# ECO stage 6, final (layout tool): fill, supplies, checks and the hand-off files, as flow/final.tcl
# writes them. Fill goes into the gaps that the ECO left, with the plain fillers of flow/final.tcl (no
# decaps after routing); taps stay. Supplies by the global connections of flow/grid.tcl. Then the
# placement check and the router's DRC check; the database and DEF, the netlist, the SPEF of an
# extraction with both corners loaded (as flow/final.tcl), and the abstract LEF as flow/views.tcl
# writes it. Settings: ECO_IN (DEF of the timing stage), ECO_OUT (path without suffix), FLOW_SDC,
# ECO_SDC, FLOW_DONT_USE, FLOW_THREADS.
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
set rules $platform/rcx_patterns.rules
set out $::env(ECO_OUT)
set dir [file dirname $out]
set block [ord::get_db_block]

proc fill_count {block} {
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      incr count
    }
  }
  return $count
}

set before [fill_count $block]
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement -prefix ECO_FILLER_ $fillers
set after [fill_count $block]
puts "final: fill cells $before before, $after after, [expr {$after - $before}] added"
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
    }
  }
}
puts "final: supply pins without a net: $open"
check_placement -verbose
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
puts "final: DRC violations: $violations"
set faults [check_wiring]
puts "final: wiring faults: $faults"
set antennas [check_antennas]
puts "final: antenna nets: $antennas"

# the database and DEF come before the extraction, as in flow/final.tcl
write_stage $out
write_verilog $out.v
extract_parasitics -ext_model_file $rules
write_spef $out.spef
write_abstract_lef -bloat_occupied_layers $out.lef
if {$violations > 0 || $open > 0 || $faults > 0 || $antennas > 0} {
  error "final: $violations DRC violations, $open open supply pins, $faults wiring faults, $antennas antenna nets"
}
puts "final: done"
