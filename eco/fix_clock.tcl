# ECO clock balance at the slow corner (layout tool): each new clock gate drives its registers without
# a tree of its own, so its drive sets how late they are clocked. Each new gate takes the ICG master
# (drive x1 to x5, R, L or SL; not the duty-cycle corrected ones, which the flow does not use) whose
# registers' mean clock arrival lies nearest to the mean arrival of the release's registers of its
# domain, without derates (as flow/clock_report.tcl measures). Only the new gates change.
# Settings: ECO_IN (DEF), ECO_SPEF_IN (SS), ECO_SDC_DIR, ECO_SDC, ECO_GATES (file of the new gates),
# ECO_CELLS (file of all the ECO's cells), ECO_OUT (path without suffix): writes ECO_OUT.def and ECO_OUT.fix
# (lines "cell NAME MASTER resized" and "net NAME").
source flow/common.tcl
read_views SS
read_def $::env(ECO_IN)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC_DIR)/tfec_slice.func.sdc
if {[info exists ::env(ECO_SDC)] && $::env(ECO_SDC) ne ""} {
  read_sdc $::env(ECO_SDC)
}
unset_timing_derate
set_wire_values
read_spef $::env(ECO_SPEF_IN)
set out $::env(ECO_OUT)
set block [ord::get_db_block]

proc words {path} {
  set handle [open $path]
  set result [regexp -all -inline {\S+} [read $handle]]
  close $handle
  return $result
}
set eco [dict create]
foreach name [words $::env(ECO_CELLS)] {
  dict set eco [string map {\\[ [ \\] ]} $name] 1
}

# the release's registers: mean clock arrival of each domain
set sums [dict create core_clk 0.0 ring_clk 0.0]
set counts [dict create core_clk 0 ring_clk 0]
foreach pin [get_pins -hierarchical */CLK] {
  if {![get_property $pin is_register_clock]} {
    continue
  }
  set inst [get_property $pin instance]
  if {[string match ICG* [get_property $inst ref_name]] || [dict exists $eco [get_full_name $inst]]} {
    continue
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    continue
  }
  set clock [get_name $clocks]
  if {![dict exists $sums $clock]} {
    continue
  }
  dict set sums $clock [expr {[dict get $sums $clock] + [get_property $pin arrival_max_rise]}]
  dict incr counts $clock
}
set mean [dict create]
foreach clock {core_clk ring_clk} {
  dict set mean $clock [expr {[dict get $sums $clock] / [dict get $counts $clock]}]
  puts "fix_clock: $clock release registers' mean arrival [format %.1f [dict get $mean $clock]] ps at SS"
}

proc gated_mean {gate} {
  set net [[$gate findITerm GCLK] getNet]
  set total 0.0
  set count 0
  foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
    if {[get_property $pin direction] eq "input"} {
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  return [expr {$count ? $total / $count : 0.0}]
}

set record [open $out.fix w]
foreach name [words $::env(ECO_GATES)] {
  set gate [$block findInst $name]
  set clocks [get_property [get_pins $name/CLK] clocks]
  set target [dict get $mean [get_name $clocks]]
  set start [[$gate getMaster] getName]
  set best {}
  foreach drive {1 2 3 4 5} {
    foreach vt {R L SL} {
      set master ICGx${drive}_ASAP7_75t_$vt
      if {[[ord::get_db] findMaster $master] eq "NULL"} {
        continue
      }
      replace_cell $name $master
      set arrival [gated_mean $gate]
      set gap [expr {abs($arrival - $target)}]
      if {$best eq "" || $gap < [lindex $best 0]} {
        set best [list $gap $master $arrival]
      }
    }
  }
  lassign $best gap master arrival
  replace_cell $name $master
  puts "fix_clock: $name $start -> $master, registers' mean arrival [format %.1f $arrival] ps against [format %.1f $target] ps"
  if {$master ne $start} {
    puts $record "cell $name $master resized"
    foreach iterm [$gate getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        puts $record "net [[$iterm getNet] getName]"
      }
    }
  }
}
close $record
write_def $out.def
