# leakage recovery on the routed layout: LVT and SLVT cells with slack go to their RVT twins. The
# three classes share footprints and pin shapes, so a swap keeps wires and parasitics; timing is
# checked incrementally after each swap

# threshold class of a standard cell from its master's name: R, L or SL; empty for other masters
proc leakage_vt {master_name} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master_name -> vt]} {
    return $vt
  }
  return ""
}

# cells and leakage (W) per threshold class, and of the macros, at one scene; cells without a
# liberty view (taps, fillers) have no leakage
proc leakage_census {scene} {
  set census [dict create R {0 0.0} L {0 0.0} SL {0 0.0} macro {0 0.0}]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set class macro
    } else {
      set class [leakage_vt [$master getName]]
    }
    if {$class eq ""} {
      continue
    }
    set sta_inst [sta::db_to_sta_inst $inst]
    if {[sta::Instance_liberty_cell $sta_inst] eq "NULL"} {
      continue
    }
    set leakage [lindex [sta::instance_power $sta_inst $scene] 2]
    lassign [dict get $census $class] count sum
    dict set census $class [list [incr count] [expr {$sum + $leakage}]]
  }
  return $census
}

# one line per loaded scene: cells and leakage (mW) per class, standard cells, macros
proc report_leakage_by_vt {label} {
  foreach scene [sta::scenes] {
    set census [leakage_census $scene]
    set line "leakage: $label [sta::get_name $scene]"
    set cells 0.0
    foreach class {R L SL} {
      lassign [dict get $census $class] count sum
      append line [format " %s %d cells %.5f mW," $class $count [expr {$sum * 1e3}]]
      set cells [expr {$cells + $sum}]
    }
    lassign [dict get $census macro] count sum
    append line [format " standard cells %.5f mW, macros %.5f mW" [expr {$cells * 1e3}] [expr {$sum * 1e3}]]
    puts $line
  }
}

# standard-cell leakage (W) at one scene
proc leakage_of_cells {scene} {
  set sum 0.0
  dict for {class value} [leakage_census $scene] {
    if {$class ne "macro"} {
      set sum [expr {$sum + [lindex $value 1]}]
    }
  }
  return $sum
}

proc leakage_worst_slacks {setup_scene hold_scene} {
  return [list [sta::worst_slack_scene $setup_scene max] [sta::worst_slack_scene $hold_scene min]]
}

# LVT and SLVT cells that may go to RVT, as {slack inst twin}: by order slack, most setup slack
# first; by order leakage, most leakage at the scene first. Cells that drive a clock net and clock
# gates stay, since they set skew; so do dont_touch cells and those whose twin is dont_use while
# they are not
proc leakage_candidates {dont_use order scene} {
  set db [ord::get_db]
  set clock_nets [dict create]
  foreach net [sta::find_all_clk_nets] {
    dict set clock_nets [$net getName] 1
  }
  set candidates {}
  set held 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set vt [leakage_vt $name]
    if {($vt ne "L" && $vt ne "SL") || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    if {[string match ICG* $name] || [$inst isDoNotTouch]} {
      incr held
      continue
    }
    set twin_name [regsub {_(L|SL)$} $name _R]
    set listed 0
    foreach pattern $dont_use {
      if {[string match $pattern $twin_name] && ![string match $pattern $name]} {
        set listed 1
      }
    }
    set twin [$db findMaster $twin_name]
    if {$listed || $twin eq "NULL" || $twin eq ""} {
      incr held
      continue
    }
    set on_clock 0
    set slack 1e30
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [dict exists $clock_nets [$net getName]]} {
        set on_clock 1
      }
      set pin_slack [sta::Pin_slack [sta::db_to_sta_pin $iterm] max]
      if {$pin_slack < $slack} {
        set slack $pin_slack
      }
    }
    if {$on_clock} {
      incr held
      continue
    }
    if {$order eq "leakage"} {
      set key [lindex [sta::instance_power [sta::db_to_sta_inst $inst] $scene] 2]
    } else {
      set key $slack
    }
    lappend candidates [list $key $slack $inst $twin]
  }
  puts "leakage: [llength $candidates] LVT and SLVT cells may go to RVT; $held stay as clock-tree cells,\
    clock gates, dont_touch cells or cells without an RVT twin in use"
  return [lmap candidate [lsort -real -decreasing -index 0 $candidates] {lrange $candidate 1 end}]
}

# swaps in the given order; each stays only while the worst setup slack at the setup scene is at
# or above setup_floor and the worst hold slack at the hold scene at or above hold_floor (s)
proc leakage_swap_vt {setup_scene hold_scene setup_floor hold_floor dont_use order} {
  set kept 0
  set refused 0
  foreach candidate [leakage_candidates $dont_use $order $setup_scene] {
    lassign $candidate slack inst twin
    if {$slack < $setup_floor} {
      incr refused
      continue
    }
    set master [$inst getMaster]
    $inst swapMaster $twin
    lassign [leakage_worst_slacks $setup_scene $hold_scene] setup hold
    if {$setup >= $setup_floor && $hold >= $hold_floor} {
      incr kept
    } else {
      $inst swapMaster $master
      incr refused
    }
  }
  puts "leakage: $kept cells to RVT, $refused kept their threshold for timing"
  return $kept
}

# repair_timing -recover_power on the routed layout: sizes and thresholds, with the changed cells
# placed and their nets routed and extracted again; returns 1 if timing holds, else 0
proc leakage_recover_power {percent setup_scene hold_scene setup_floor hold_floor setup_margin extract_args route_args} {
  follow_edits
  repair_timing -recover_power $percent -setup_margin $setup_margin
  follow_edits -detailed -extract_args $extract_args -route_args $route_args
  global_route -end_incremental
  extract_parasitics {*}$extract_args -for_timing
  lassign [leakage_worst_slacks $setup_scene $hold_scene] setup hold
  puts [format "leakage: recover_power %s %%: worst setup slack %.2f, worst hold slack %.2f" \
    $percent [sta::time_sta_ui $setup] [sta::time_sta_ui $hold]]
  return [expr {$setup >= $setup_floor && $hold >= $hold_floor}]
}

proc leakage_report_slacks {label setup_scene hold_scene} {
  lassign [leakage_worst_slacks [sta::find_scene $setup_scene] [sta::find_scene $hold_scene]] setup hold
  puts [format "leakage: %s: worst setup slack %.2f at %s, worst hold slack %.2f at %s" \
    $label [sta::time_sta_ui $setup] $setup_scene [sta::time_sta_ui $hold] $hold_scene]
}

# the recovery: threshold swaps in -order slack or leakage (at the setup scene), then, with
# -recover_power over 0 (percent), repair_timing -recover_power, which stays only if it meets
# timing and lowers standard-cell leakage at the setup scene further. Margins are in the libraries'
# time unit; the setup floor is the lower of the setup margin and the worst setup slack before the
# swaps, the hold floor the lower of the hold margin and the worst hold slack before them
proc recover_leakage {args} {
  array set opt [dict merge {
    -setup_scene SS -hold_scene FF -setup_margin 10 -hold_margin 2 -dont_use {}
    -order slack -recover_power 0 -extract_args {} -route_args {}
  } $args]
  if {$opt(-order) ni {slack leakage}} {
    error "recover_leakage: -order is slack or leakage, not $opt(-order)"
  }
  set setup_scene [sta::find_scene $opt(-setup_scene)]
  set hold_scene [sta::find_scene $opt(-hold_scene)]
  set start [clock seconds]
  extract_parasitics {*}$opt(-extract_args) -for_timing
  lassign [leakage_worst_slacks $setup_scene $hold_scene] setup hold
  set setup_floor [expr {min($setup, [sta::time_ui_sta $opt(-setup_margin)])}]
  set hold_floor [expr {min($hold, [sta::time_ui_sta $opt(-hold_margin)])}]
  leakage_report_slacks before $opt(-setup_scene) $opt(-hold_scene)
  report_leakage_by_vt before

  leakage_swap_vt $setup_scene $hold_scene $setup_floor $hold_floor $opt(-dont_use) $opt(-order)

  if {$opt(-recover_power) > 0} {
    set leakage [leakage_of_cells $setup_scene]
    begin_trial
    if {[leakage_recover_power $opt(-recover_power) $setup_scene $hold_scene $setup_floor $hold_floor \
          $opt(-setup_margin) $opt(-extract_args) $opt(-route_args)]
        && [leakage_of_cells $setup_scene] < $leakage} {
      end_trial -keep
      puts "leakage: recover_power kept"
    } else {
      end_trial -undo
      puts "leakage: recover_power taken back"
    }
  }

  leakage_report_slacks after $opt(-setup_scene) $opt(-hold_scene)
  report_leakage_by_vt after
  puts "leakage: [expr {[clock seconds] - $start}] s"
}
