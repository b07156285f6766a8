# scan chains stitched by location after global placement: one domain to a chain (the ring domain's
# flops on the last chain), each chain a vertical stripe walked down its west half and up its east half,
# so that both ends lie at the north scan pins. A synchroniser's first stage is followed by its second,
# so that no chain ends on it and its output feeds no other flop.
source flow/common.tcl
read_views SS
read_db $::env(FLOW_IN)
set block [ord::get_db_block]
set chains $::env(FLOW_SCAN_CHAINS)

# the clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "NULL"} {
      error "scan_stitch: [$net getName] has no driver"
    }
    set input NULL
    foreach other [$driver getITerms] {
      if {[$other isInputSignal] && [[$other getMTerm] getName] in {CLK A}} {
        set input $other
      }
    }
    if {$input eq "NULL"} {
      error "scan_stitch: clock of [[$iterm getInst] getName] passes [$driver getName]"
    }
    set net [$input getNet]
  }
}

# flops by domain; first stages of synchronisers are held apart and put back ahead of their second stage
set domains [dict create core_clk {} ring_clk {}]
set first_stage [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^(.*)\.meta\$} $name -> prefix]} {
    dict set first_stage $prefix $inst
    continue
  }
  dict lappend domains [clock_port [$inst findITerm CLK]] $inst
}
if {[lsort [dict keys $domains]] ne {core_clk ring_clk}} {
  error "scan_stitch: flops on clocks [dict keys $domains], where core_clk and ring_clk are planned"
}
set second_stage [dict create]
foreach inst [concat {*}[dict values $domains]] {
  if {[regexp {^(.*)\.q\$} [$inst getName] -> prefix] && [dict exists $first_stage $prefix]} {
    dict set second_stage [$inst getName] [dict get $first_stage $prefix]
  }
}
if {[dict size $second_stage] != [dict size $first_stage]} {
  error "scan_stitch: [dict size $first_stage] synchroniser first stages, [dict size $second_stage] second stages found"
}

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

# one stripe: down its west half, up its east half
proc walk {insts} {
  set by_x [lsort -integer -index 1 [lmap inst $insts { list $inst {*}[location $inst] }]]
  set half [expr {[llength $by_x] / 2}]
  set west [lsort -integer -decreasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set east [lsort -integer -index 2 [lrange $by_x $half end]]
  return [lmap entry [concat $west $east] { lindex $entry 0 }]
}

# chains: the ring domain alone on the last, the core domain split into stripes of equal count
set order {}
set clocks [lrepeat [expr {$chains - 1}] core_clk]
lappend clocks ring_clk
set core [lsort -integer -index 1 [lmap inst [dict get $domains core_clk] { list $inst {*}[location $inst] }]]
set core_chains [expr {$chains - 1}]
set count [llength $core]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set from [expr {$chain * $count / $core_chains}]
  set to [expr {($chain + 1) * $count / $core_chains - 1}]
  lappend order [walk [lmap entry [lrange $core $from $to] { lindex $entry 0 }]]
}
lappend order [walk [dict get $domains ring_clk]]

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName].scan_qn"]
    $iterm connect $net
  }
  return $net
}

# Removes a net that nothing reads any more, with the cells that drove only it: the RTL's constant
# scan outputs reach the ports through a tie cell and port buffers, which the chains replace.
proc remove_dead_net {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dead_net $input
    }
  }
  odb::dbNet_destroy $net
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set flops {}
  foreach inst [lindex $order $chain] {
    if {[dict exists $second_stage [$inst getName]]} {
      lappend flops [dict get $second_stage [$inst getName]]
    }
    lappend flops $inst
  }

  # scan input port to the first flop
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set net [$in_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_port connect $net
  }
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
  }

  # the last flop to the scan output port, in place of the constant that the netlist holds
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set old [$out_port getNet]
  if {$old ne "NULL"} {
    $out_port disconnect
    remove_dead_net $old
  }
  $out_port connect $net
  set last [lindex $flops end]
  if {[regexp {\.meta\$} [$last getName]]} {
    error "scan_stitch: chain $chain ends on the synchroniser stage [$last getName]"
  }
  puts "scan_stitch: chain $chain, [lindex $clocks $chain], [llength $flops] flops"
}
write_stage $::env(FLOW_OUT)
