# standard-cell leakage by threshold class at each corner; the macros' views are typical only, so
# they are left out. FLOW_IN database, FLOW_CORNERS (SS TT FF), FLOW_SDC and FLOW_OUT optional
source flow/common.tcl
source flow/corners.tcl
source flow/leakage.tcl
set corners [expr {[info exists ::env(FLOW_CORNERS)] && $::env(FLOW_CORNERS) ne "" ? $::env(FLOW_CORNERS) : {SS TT FF}}]
foreach corner $corners {
  foreach vt {R L SL} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      if {[glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_2*.lib*] eq {}} {
        error "leakage_report: no $group ${vt}VT library at corner $corner"
      }
    }
  }
}
read_corner_views $corners
read_db $::env(FLOW_IN)
set ::clock_tree_built 1
if {[info exists ::env(FLOW_SDC)] && $::env(FLOW_SDC) ne ""} {
  read_sdc $::env(FLOW_SDC)
}

# cells of the block by class: standard cells by threshold class, macros, and physical cells
set cells [dict create R {} L {} SL {} macro {} physical {}]
set masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict lappend cells macro $inst
    continue
  }
  set vt [leakage_vt [$master getName]]
  set sta_inst [sta::db_to_sta_inst $inst]
  if {$vt eq "" || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    dict lappend cells physical $inst
    continue
  }
  if {[sta::Instance_liberty_cell $sta_inst] eq "NULL"} {
    error "leakage_report: [$inst getName] ([$master getName]) has no Liberty view"
  }
  dict lappend cells $vt $sta_inst
  dict set masters [$master getName] $vt
}
set count 0
foreach vt {R L SL} {
  incr count [llength [dict get $cells $vt]]
}
if {$count == 0} {
  error "leakage_report: no standard cells in $::env(FLOW_IN)"
}

# each standard cell's master needs a view in a library of its own class at every corner
dict for {name vt} $masters {
  foreach corner $corners {
    if {[llength [get_lib_cells -quiet asap7sc7p5t_*_${vt}VT_${corner}_*/$name]] == 0} {
      error "leakage_report: $name has no view in the ${vt}VT libraries of corner $corner"
    }
  }
}

set lines {}
lappend lines "Standard-cell leakage of $::env(FLOW_IN)"
lappend lines [format "Excluded: %d SRAM macros (views typical only); %d physical cells without timing view." \
  [llength [dict get $cells macro]] [llength [dict get $cells physical]]]
lappend lines [format "%-6s %8s %10s %8s %10s %8s %10s %8s %10s" corner RVT mW LVT mW SLVT mW cells mW]
foreach corner $corners {
  set scene [sta::find_scene $corner]
  set line [format "%-6s" $corner]
  set total 0.0
  foreach vt {R L SL} {
    set sum 0.0
    foreach sta_inst [dict get $cells $vt] {
      set sum [expr {$sum + [lindex [sta::instance_power $sta_inst $scene] 2]}]
    }
    append line [format " %8d %10.5f" [llength [dict get $cells $vt]] [expr {$sum * 1e3}]]
    set total [expr {$total + $sum}]
  }
  if {$total <= 0.0} {
    error "leakage_report: no standard-cell leakage at corner $corner"
  }
  append line [format " %8d %10.5f" $count [expr {$total * 1e3}]]
  lappend lines $line
}
foreach line $lines {
  puts "leakage_report: $line"
}
if {[info exists ::env(FLOW_OUT)] && $::env(FLOW_OUT) ne ""} {
  set file [open $::env(FLOW_OUT) w]
  puts $file [join $lines \n]
  close $file
}
