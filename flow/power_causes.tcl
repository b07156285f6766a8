# timing and power figures of a routed layout at one corner for scripts/power_causes.py: clock
# arrivals at the register, clock-gate and SRAM clock pins; the worst early path through each hold
# buffer; at the typical corner, the clock-only power of each clock gate and flip-flop.
# Arrivals are rising edges from the clock port on the extracted wires, without the SDC's derates; the
# hold paths and their slack keep the derates, as sign-off reads them.
# Output lines, times in ps and power in W:
#   arrival PIN MAX_RISE MIN_RISE
#   hold INSTANCE STARTPOINT ENDPOINT SLACK
#   power FLOPS GATES                    report files, at the typical corner: each flip-flop with data and
#                                        outputs still and its clock pin toggling every period of its clock;
#                                        each clock gate with enable, test enable and gated clock low and
#                                        its clock pin toggling every period of its clock
#   end
source flow/common.tcl
set corner $::env(FLOW_CORNER)
read_views $corner
read_db $::env(FLOW_IN)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_spef $::env(FLOW_SPEF)
set block [ord::get_db_block]
set out [open $::env(FLOW_OUT) w]
puts $out "corner $corner"

proc ps {value} {
  if {$value eq "" || [string is alpha $value]} {
    return nan
  }
  return [format %.3f $value]
}

# the worst early path through the input of each hold buffer
if {[info exists ::env(FLOW_HOLD_PATTERN)] && $::env(FLOW_HOLD_PATTERN) ne ""} {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match $::env(FLOW_HOLD_PATTERN) $name]} {
      continue
    }
    set input [get_pins -of_objects [get_cells $name] -filter "direction == input"]
    set ends [find_timing_paths -through $input -path_delay min -group_path_count 1]
    if {[llength $ends] == 0} {
      puts $out "hold $name - - nan"
      continue
    }
    set end [lindex $ends 0]
    puts $out "hold $name [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] [ps [get_property $end slack]]"
  }
}

unset_timing_derate

# clock pins: registers, clock gates, SRAM macros
set gates {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros [$inst getName]
  } elseif {[string match ICG* [$master getName]]} {
    lappend gates [$inst getName]
  }
}
set pins [all_registers -clock_pins]
foreach gate $gates {
  lappend pins [get_pins $gate/CLK]
}
foreach macro $macros {
  lappend pins [get_pins $macro/clk]
}
set seen {}
foreach pin $pins {
  set name [get_full_name $pin]
  if {[dict exists $seen $name]} {
    continue
  }
  dict set seen $name 1
  puts $out "arrival $name [ps [get_property $pin arrival_max_rise]] [ps [get_property $pin arrival_min_rise]]"
}

# clock-only power at this corner, without activity from simulation
if {[info exists ::env(FLOW_CLOCK_POWER)] && $::env(FLOW_CLOCK_POWER) eq "1"} {
  set report [file rootname $::env(FLOW_OUT)]
  # flip-flops: data, scan and outputs still, the clock pin toggling every period of its clock
  set flops {}
  set still {}
  set by_clock {}
  foreach pin [all_registers -clock_pins] {
    set cell [get_property $pin instance]
    if {[lsearch -exact $macros [get_full_name $cell]] >= 0} {
      continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      continue
    }
    lappend flops $cell
    dict lappend by_clock [get_name $clocks] $pin
    set clock_pin [get_full_name $pin]
    foreach other [get_pins -of_objects $cell] {
      if {[get_full_name $other] ne $clock_pin} {
        lappend still $other
      }
    }
  }
  set_power_activity -pins $still -activity 0 -duty 0
  dict for {clock clock_pins} $by_clock {
    set_power_activity -pins $clock_pins -activity 2 -duty 0.5 -clock $clock
  }
  report_power -instances $flops -digits 9 > $report.flops.rpt
  # clock gates: enable, test enable and gated clock low, the clock pin toggling every period of its clock
  set held {}
  set gate_clocks {}
  foreach gate $gates {
    foreach pin {ENA SE GCLK} {
      lappend held [get_pins $gate/$pin]
    }
    set clock_pin [get_pins $gate/CLK]
    set clocks [get_property $clock_pin clocks]
    if {[llength $clocks] != 1} {
      error "power_causes: clock gate $gate has [llength $clocks] clocks"
    }
    dict lappend gate_clocks [get_name $clocks] $clock_pin
  }
  set_power_activity -pins $held -activity 0 -duty 0
  dict for {clock clock_pins} $gate_clocks {
    set_power_activity -pins $clock_pins -activity 2 -duty 0.5 -clock $clock
  }
  report_power -instances [get_cells $gates] -digits 9 > $report.gates.rpt
  puts $out "power $report.flops.rpt $report.gates.rpt"
}
puts $out "end"
close $out
