# clock figures at one corner: register skew and insertion delay of core_clk, the SRAM clock pins'
# offset against the registers' mean arrival, and the hold buffers; fails on a broken limit.
# Arrivals are rising edges from the clock port, without the SDC's derates.
source flow/common.tcl
set corner $::env(FLOW_CORNER)
read_views $corner
read_db $::env(FLOW_IN)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
unset_timing_derate
set_wire_values
if {[info exists ::env(FLOW_SPEF)] && $::env(FLOW_SPEF) ne ""} {
  read_spef $::env(FLOW_SPEF)
  set wires "extracted"
} else {
  estimate_parasitics -placement
  set wires "placement estimate"
}
set block [ord::get_db_block]

proc arrivals {clock} {
  set registers {}
  set macros {}
  foreach pin [get_pins -hierarchical */*] {
    if {![get_property $pin is_register_clock]} {
      continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name $clocks] ne $clock} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    set inst [[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]]
    if {[[$inst getMaster] isBlock]} {
      lappend macros [list [get_full_name $pin] $arrival]
    } else {
      lappend registers $arrival
    }
  }
  return [list $registers $macros]
}

proc spread {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list $low $high $mean]
}

set failures {}
proc limit {name value condition} {
  global failures
  if {![expr $condition]} {
    lappend failures "$name [format %.1f $value] ps breaks $condition"
  }
}

set report [open $::env(FLOW_OUT) w]
puts $report "corner $corner, $wires, no derates"
foreach clock {core_clk ring_clk} {
  lassign [arrivals $clock] registers macros
  if {[llength $registers] == 0} {
    error "clock_report: no register on $clock"
  }
  lassign [spread $registers] low high mean
  set skew [expr {$high - $low}]
  puts $report [format "%-8s registers %5d  insertion min %.1f mean %.1f max %.1f ps  skew %.1f ps" \
    $clock [llength $registers] $low $mean $high $skew]
  if {$clock eq "core_clk"} {
    limit "core_clk register skew" $skew "\$value <= $::env(FLOW_MAX_SKEW)"
    limit "core_clk mean insertion" $mean "\$value <= $::env(FLOW_MAX_INSERTION)"
    if {[llength $macros] != 9} {
      lappend failures "[llength $macros] SRAM clock pins on core_clk, 9 expected"
    }
    foreach macro $macros {
      lassign $macro pin arrival
      set lead [expr {$mean - $arrival}]
      puts $report [format "  SRAM %-40s arrival %.1f ps, %.1f ps ahead of the registers' mean" $pin $arrival $lead]
      if {[info exists ::env(FLOW_SRAM_LEAD)] && $::env(FLOW_SRAM_LEAD) ne ""} {
        lassign $::env(FLOW_SRAM_LEAD) least most
        limit "SRAM lead at $pin" $lead "\$value >= $least && \$value <= $most"
      }
    }
  }
}

# hold buffers: the repair names each cell that it adds for hold
set hold 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr hold
  }
}
puts $report "hold buffers $hold"
foreach failure $failures {
  puts $report "FAIL $failure"
}
close $report
set text [read [open $::env(FLOW_OUT)]]
puts -nonewline $text
if {[llength $failures]} {
  puts "clock_report: [llength $failures] limits broken at $corner"
  exit 1
}
