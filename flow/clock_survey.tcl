# core_clk network of one layout at TT, one line a net, clock gate, register clock pin or clock cell,
# for scripts/clock_power.py. The wires are the SPEF's when FLOW_SPEF is given, else the placement
# estimate with the kit's extraction rules, as the clock-tree stage sees them. FLOW_IN is a stage
# database (.odb) or a DEF.
#   NET   name driver driver-cell buffers gates registers macros pin-fF wire-fF hpwl-um gates-above
#   GATE  name cell clock-net x-um y-um gates-above
#   REG   pin net x-um y-um gates-above
#   CELL  name cell x-um y-um input-net output-net
source flow/common.tcl
read_views TT
if {[string match *.def $::env(FLOW_IN)]} {
  read_def $::env(FLOW_IN)
} else {
  read_db $::env(FLOW_IN)
}
set ::clock_tree_built 1
read_sdc constraints/tfec_slice.func.sdc
set_wire_values
if {[info exists ::env(FLOW_SPEF)] && $::env(FLOW_SPEF) ne ""} {
  read_spef $::env(FLOW_SPEF)
} else {
  set_extraction_rules_file $platform/rcx_patterns.rules
  set_routing_layers -signal M2-M7 -clock M4-M7
  estimate_parasitics -placement
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# largest pin and wire capacitance of a net, from the timer's report
proc net_capacitance {name} {
  sta::redirect_string_begin
  report_net -digits 3 $name
  set text [sta::redirect_string_end]
  set pin 0
  set wire 0
  regexp {Pin capacitance: [0-9.]+-([0-9.]+)} $text -> pin
  regexp {Wire capacitance: ([0-9.]+)} $text -> wire
  return [list $pin $wire]
}

set out [open $::env(FLOW_OUT) w]
set queue [list [list [[$block findBTerm core_clk] getNet] {}]]
set seen {}
while {[llength $queue]} {
  set queue [lassign $queue entry]
  lassign $entry net gates
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  set xs {}
  set ys {}
  set driver port
  set driver_cell -
  set counts [dict create buffers 0 gates 0 registers 0 macros 0]
  foreach term [$net getITerms] {
    lassign [$term getAvgXY] ok x y
    lappend xs $x
    lappend ys $y
    set inst [$term getInst]
    if {[$term isOutputSignal]} {
      set driver [$inst getName]
      set driver_cell [[$inst getMaster] getName]
      continue
    }
    if {![$term isInputSignal]} {
      continue
    }
    set pin [[$term getMTerm] getName]
    set gclk [$inst findITerm GCLK]
    if {$gclk ne "NULL" && $pin eq "CLK"} {
      dict incr counts gates
      lassign [$inst getLocation] gx gy
      puts $out [join [list GATE [$inst getName] [[$inst getMaster] getName] [$net getName] \
        [expr {$gx / $dbu}] [expr {$gy / $dbu}] [join $gates ,]] \t]
      if {[$gclk getNet] ne "NULL"} {
        lappend queue [list [$gclk getNet] [concat $gates [list [$inst getName]]]]
      }
    } elseif {[string match BUF* [[$inst getMaster] getName]] && $pin eq "A"} {
      dict incr counts buffers
      if {[[$inst findITerm Y] getNet] ne "NULL"} {
        lappend queue [list [[$inst findITerm Y] getNet] $gates]
      }
    } elseif {[[$inst getMaster] isBlock]} {
      dict incr counts macros
    } else {
      dict incr counts registers
      puts $out [join [list REG "[$inst getName]/$pin" [$net getName] [expr {$x / $dbu}] [expr {$y / $dbu}] \
        [join $gates ,]] \t]
    }
  }
  foreach term [$net getBTerms] {
    lassign [$term getFirstPinLocation] ok x y
    if {$ok} {
      lappend xs $x
      lappend ys $y
    }
  }
  set hpwl [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
    - [tcl::mathfunc::min {*}$ys]) / $dbu}]
  lassign [net_capacitance [$net getName]] pin_cap wire_cap
  puts $out [join [list NET [$net getName] $driver $driver_cell [dict get $counts buffers] [dict get $counts gates] \
    [dict get $counts registers] [dict get $counts macros] $pin_cap $wire_cap $hpwl [join $gates ,]] \t]
}
foreach inst [$block getInsts] {
  set input [$inst findITerm A]
  set output [$inst findITerm Y]
  if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  if {[dict exists $seen [[$output getNet] getName]]} {
    lassign [$inst getLocation] x y
    puts $out [join [list CELL [$inst getName] [[$inst getMaster] getName] [expr {$x / $dbu}] [expr {$y / $dbu}] \
      [[$input getNet] getName] [[$output getNet] getName]] \t]
  }
}
close $out
puts "clock_survey: [dict size $seen] clock nets"
