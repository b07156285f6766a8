# clock trees, the SRAM clock pins hung early on the register tree, and timing repair at the slow
# and fast corners
source flow/common.tcl
source flow/corners.tcl
read_corner_views {SS FF}
read_db $::env(FLOW_IN)
read_sdc $::env(FLOW_SDC)
set_wire_values
# the extraction rules make the estimates foretell the extracted wires (register arrivals within 3.3 ps
# at SS): with set_wire_rc alone a register's clock is about 18 ps late, and up to 36 ps behind a long
# leaf wire, which the router takes to M7, so the tree builder balanced branches that the extracted
# wires leave up to 15 ps early
set_extraction_rules_file $platform/rcx_patterns.rules
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use $::env(FLOW_DONT_USE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM clock pins leave the tree builder's view, which would put the macros on a tree of their own
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    dict set srams [$inst getName] [$pin getNet]
    $pin disconnect
  }
}

# register trees in LVT buffers, clock wires on M5 to M7
set tree_cells {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $tree_cells -root_buf BUFx16f_ASAP7_75t_L \
  -max_skew $::env(FLOW_CTS_MAX_SKEW) -max_slew $::env(FLOW_CTS_MAX_SLEW)

# port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

proc late_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc register_mean {clock} {
  set total 0.0
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin is_register_clock] && [get_name [get_property $pin clocks]] eq $clock} {
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

# SRAM clocks: each macro gets a buffer of its own, fed from the tree net whose arrival puts the macro's
# clock pin the planned offset ahead of the registers' mean arrival. The early clock covers the macros'
# input hold, which would otherwise take strings of hold buffers on 2,400 inputs.
set offset $::env(FLOW_SRAM_CLOCK_OFFSET)
set sram_buffer [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
# A second BUFx6f stands 3 um from the macro's clock pin and drives it; the first drives the long wire
# to it. In the routed layout of acae0d6 the macro's 25 fF pin hung at the far end of a wire of up to
# 150 um, which alone took 54 ps at every corner (124 ps of slew at the pin): the lead of 57 ps at SS
# fell to 19 ps at FF, and the 250 write-data inputs of the output buffer's first macro took hold
# buffers.
set buffers {}
dict for {name old_net} $srams {
  set inst [$block findInst $name]
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] ok pin_x pin_y
  set side [expr {[$inst getOrient] eq "MY" ? 1 : -1}]
  set repeater [odb::dbInst_create $block $sram_buffer "sram_clk_rep_[llength [$block getInsts]]"]
  set clock_net [odb::dbNet_create $block "[$repeater getName]_clk"]
  $clock_net setSigType CLOCK
  [$repeater findITerm Y] connect $clock_net
  $pin connect $clock_net
  $repeater setLocation [expr {$pin_x + $side * round(3 * $dbu)}] $pin_y
  $repeater setPlacementStatus PLACED
  set buffer [odb::dbInst_create $block $sram_buffer "sram_clk_buf_[llength [$block getInsts]]"]
  set wire_net [odb::dbNet_create $block "[$buffer getName]_clk"]
  $wire_net setSigType CLOCK
  [$buffer findITerm Y] connect $wire_net
  [$repeater findITerm A] connect $wire_net
  $buffer setLocation [expr {$pin_x + $side * round(3 * $dbu)}] $pin_y
  $buffer setPlacementStatus PLACED
  dict set buffers $name $buffer
}

# every net of the ungated core_clk tree that arrives ahead of the target by about a buffer and a wire
# is tried, with the SRAM's buffer beside the net's nearest pin, so that the wire to the macro hangs on
# that buffer and not on the tree: on the tree it slowed a clock gate's input edge and its 65
# registers by about 24 ps. The error counts with a small weight on the distance, so that a nearer net
# wins among those close enough. Each choice loads the tree and moves the registers' mean, so a second pass corrects it.
proc hang_srams {block buffers offset} {
  set dbu [$block getDbUnitsPerMicron]
  dict for {name buffer} $buffers {
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
  }
  estimate_parasitics -placement
  set target [expr {[register_mean core_clk] - $offset}]
  # nets of the ungated core_clk tree, by the clock network: tree buffers moved below a clock gate keep
  # their names
  global net_gating
  clock_network $block core_clk
  set tree_nets {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf_*_core_clk [$inst getName]]} {
      set net [[$inst findITerm Y] getNet]
      if {[dict exists $net_gating [$net getName]] && [dict get $net_gating [$net getName]] eq "core_clk"} {
        lappend tree_nets [list $net [late_arrival [$inst getName]/Y]]
      }
    }
  }
  dict for {name buffer} $buffers {
    set input [$buffer findITerm A]
    lassign [[[$block findInst $name] findITerm clk] getAvgXY] ok pin_x pin_y
    set best {}
    foreach entry $tree_nets {
      lassign $entry net arrival
      set lead [expr {$target - $arrival}]
      if {$lead < 15 || $lead > 130} {
        continue
      }
      set distance 1e12
      foreach load [$net getITerms] {
        lassign [$load getAvgXY] ok x y
        if {abs($x - $pin_x) + abs($y - $pin_y) < $distance} {
          set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
          set spot [list $x $y]
        }
      }
      set distance [expr {$distance / double($dbu)}]
      $buffer setLocation {*}$spot
      $input connect $net
      estimate_parasitics -placement
      set error [expr {[late_arrival "$name/clk"] - $target}]
      set cost [expr {abs($error) + 0.05 * $distance}]
      if {$best eq {} || $cost < [lindex $best 3]} {
        set best [list $net $error $distance $cost $spot]
      }
      $input disconnect
    }
    if {$best eq {}} {
      error "cts: no tree net near $name arrives ahead of the SRAM clock target"
    }
    lassign $best net error distance cost spot
    $buffer setLocation {*}$spot
    $input connect $net
  }
  estimate_parasitics -placement
}

# A tree buffer that drives register clock pins alone and leaves one of them over the tree's slew
# bound at SS moves to the centre of its registers, so that its parent drives the long wire: the tree
# builder can leave a leaf midway along that wire, and one such leaf of the channel registers gave
# 71 ps of clock slew at TT against the sign-off's 60 ps.
proc centre_slow_leaves {block} {
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set xs {}
    set ys {}
    set worst 0.0
    foreach load [[[$inst findITerm Y] getNet] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set pin [get_pins -quiet "[[$load getInst] getName]/[[$load getMTerm] getName]"]
      if {$pin eq "" || ![get_property $pin is_register_clock]} {
        set xs {}
        break
      }
      lassign [$load getAvgXY] ok x y
      lappend xs $x
      lappend ys $y
      set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
    }
    if {[llength $xs] == 0 || $worst <= $::env(FLOW_CTS_MAX_SLEW)} {
      continue
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setLocation $x $y
    # where most of its registers lie in a placement region, the buffer goes inside that region and
    # joins its group, or the legaliser would take it out of the region, away from its registers
    set inside {}
    foreach region [$block getRegions] {
      set box [lindex [$region getBoundaries] 0]
      set count 0
      foreach rx $xs ry $ys {
        if {$rx >= [$box xMin] && $rx <= [$box xMax] && $ry >= [$box yMin] && $ry <= [$box yMax]} {
          incr count
        }
      }
      if {2 * $count > [llength $xs]} {
        set inside [list $region $box]
      }
    }
    if {$inside ne {}} {
      lassign $inside region box
      set margin [expr {2 * [$block getDbUnitsPerMicron]}]
      set x [expr {min(max($x, [$box xMin] + $margin), [$box xMax] - $margin)}]
      set y [expr {min(max($y, [$box yMin] + $margin), [$box yMax] - $margin)}]
      $inst setLocation $x $y
      foreach group [$region getGroups] {
        $group addInst $inst
      }
      puts "cts: [$inst getName] stays inside placement region [$region getName]"
    }
    estimate_parasitics -placement
    set after 0.0
    foreach load [[[$inst findITerm Y] getNet] getITerms] {
      if {[$load isInputSignal]} {
        set after [expr {max($after, [get_property [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"] slew_max_rise])}]
      }
    }
    puts [format "cts: %s moved to the centre of its %d registers, clock slew at SS %.1f ps before, %.1f after" \
      [$inst getName] [llength $xs] $worst $after]
  }
}

# Clock network by odb: each clock net with the clock gates between it and its port (its gating), and
# each cell of the tree with the register clock pins below it. Buffers pass the clock; a clock gate
# (a cell with a GCLK pin) passes it under its own gating; registers and macros end it.
proc clock_network {block clock} {
  global net_gating below parent
  set net_gating {}
  set below {}
  set parent {}
  set drivers {}
  foreach source [get_property [get_clocks $clock] sources] {
    set port [$block findBTerm [get_full_name $source]]
    lappend drivers [list [$port getNet] [list [$port getName]] {}]
  }
  while {[llength $drivers]} {
    set drivers [lassign $drivers entry]
    lassign $entry net gating path
    if {[dict exists $net_gating [$net getName]]} {
      continue
    }
    dict set net_gating [$net getName] $gating
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set inst [$load getInst]
      set master [$inst getMaster]
      set pin [[$load getMTerm] getName]
      set gclk [$inst findITerm GCLK]
      if {$gclk ne "NULL" && $pin eq "CLK"} {
        set next [$gclk getNet]
        set next_gating [concat $gating [list [$inst getName]]]
      } elseif {[string match BUF* [$master getName]] && $pin eq "A"} {
        set next [[$inst findITerm Y] getNet]
        set next_gating $gating
      } else {
        set sta_pin [get_pins -quiet "[$inst getName]/$pin"]
        if {$sta_pin ne "" && [get_property $sta_pin is_register_clock] && ![$master isBlock]} {
          foreach cell $path {
            dict lappend below $cell [$inst getName]/$pin
          }
        }
        continue
      }
      if {[llength $path]} {
        dict set parent [$inst getName] [lindex $path end]
      }
      if {$next ne "NULL"} {
        lappend drivers [list $next $next_gating [concat $path [list [$inst getName]]]]
      }
    }
  }
}

# a new cell's name: the count of cells falls when a move removes a tree buffer, so the count alone
# can repeat an earlier name
proc unique_inst_name {block prefix} {
  set index [llength [$block getInsts]]
  while {[$block findInst "${prefix}_$index"] ne "NULL"} {
    incr index
  }
  return "${prefix}_$index"
}

proc pin_arrivals {pins} {
  set arrivals {}
  foreach pin $pins {
    lappend arrivals [get_property [get_pins $pin] arrival_max_rise]
  }
  return $arrivals
}

# how far a set of arrivals reaches outside the window around the mean
proc excess {arrivals low high} {
  set early [expr {$low - [tcl::mathfunc::min {*}$arrivals]}]
  set late [expr {[tcl::mathfunc::max {*}$arrivals] - $high}]
  return [expr {max(0.0, $early) + max(0.0, $late)}]
}

# Gated branches: the tree builder balances gated against free branches coarsely, a clock gate with few
# registers and no buffer below it hangs on a leaf like a register and adds its own delay, and leaves
# of registers in a placement region stand at its edge, since the legaliser keeps other cells out. So
# every cell that drives register clock pins (a leaf buffer or a clock gate) whose registers reach
# outside the window of the registers' mean arrival is moved as a whole: its clock input goes to
# another net of the same gating, or behind a buffer, whichever brings its registers furthest in, the
# nearest among equals. Nets below the cell itself are not candidates.
proc balance_branches {block clock window} {
  global net_gating below parent
  set dbu [$block getDbUnitsPerMicron]
  set buffer_cells {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
  clock_network $block $clock
  estimate_parasitics -placement
  set mean [register_mean $clock]
  set low [expr {$mean - $window}]
  set high [expr {$mean + $window}]
  # cells that drive register clock pins, by how far their registers reach out
  set units {}
  dict for {cell pins} $below {
    set inst [$block findInst $cell]
    set output [expr {[$inst findITerm GCLK] ne "NULL" ? "GCLK" : "Y"}]
    set direct 0
    foreach load [[[$inst findITerm $output] getNet] getITerms] {
      if {[lsearch -exact $pins "[[$load getInst] getName]/[[$load getMTerm] getName]"] >= 0} {
        set direct 1
        break
      }
    }
    if {!$direct} {
      continue
    }
    set out [excess [pin_arrivals $pins] $low $high]
    if {$out > 0} {
      lappend units [list $cell $out]
    }
  }
  set moved 0
  foreach unit [lsort -real -decreasing -index 1 $units] {
    set cell [lindex $unit 0]
    set inst [$block findInst $cell]
    # a tree buffer that an earlier move left without loads is gone
    if {$inst eq "NULL" || ![dict exists $below $cell]} {
      continue
    }
    set pins [dict get $below $cell]
    set input [$inst findITerm [expr {[$inst findITerm GCLK] ne "NULL" ? "CLK" : "A"}]]
    set home [$input getNet]
    set gating [dict get $net_gating [$home getName]]
    lassign [$inst getLocation] x y
    set arrivals [pin_arrivals $pins]
    set now [excess $arrivals $low $high]
    set shift [expr {$mean - [tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
    set home_arrival [get_property [get_pins "[$inst getName]/[[$input getMTerm] getName]"] arrival_max_rise]
    # candidate nets: same gating, not below the cell, arriving about as much earlier or later as needed
    set candidates {}
    dict for {name net_gates} $net_gating {
      if {$net_gates ne $gating || $name eq [$home getName]} {
        continue
      }
      set net [$block findNet $name]
      set driver {}
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
          set driver $term
        }
      }
      if {$driver eq {} || [string match sram_clk_* [[$driver getInst] getName]]} {
        continue
      }
      set up [[$driver getInst] getName]
      while {$up ne $cell && [dict exists $parent $up]} {
        set up [dict get $parent $up]
      }
      if {$up eq $cell} {
        continue
      }
      set arrival [get_property [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] arrival_max_rise]
      if {abs($arrival - $home_arrival - $shift) > 25} {
        continue
      }
      lassign [$driver getAvgXY] ok dx dy
      lappend candidates [list $net [expr {(abs($dx - $x) + abs($dy - $y)) / double($dbu)}]]
    }
    set candidates [lrange [lsort -real -index 1 $candidates] 0 7]
    set best [list {} $now 0.0 [expr {abs($shift)}]]
    foreach candidate $candidates {
      lassign $candidate net distance
      $input disconnect
      $input connect $net
      estimate_parasitics -placement
      set trial [pin_arrivals $pins]
      set out [excess $trial $low $high]
      set off [expr {abs($mean - [tcl::mathop::+ {*}$trial] / double([llength $trial]))}]
      if {$out < [lindex $best 1] - 0.5 || ($out <= [lindex $best 1] + 0.5 && $off + 0.05 * $distance < [lindex $best 3] + 0.05 * [lindex $best 2])} {
        set best [list [list net $net] $out $distance $off]
      }
      $input disconnect
      $input connect $home
    }
    if {$shift > 0} {
      foreach cell_name $buffer_cells {
        set delay [odb::dbInst_create $block [[ord::get_db] findMaster $cell_name] [unique_inst_name $block clkdly]]
        set net [odb::dbNet_create $block "[$delay getName]_clk"]
        $net setSigType CLOCK
        $delay setLocation $x $y
        $delay setPlacementStatus PLACED
        $input disconnect
        [$delay findITerm A] connect $home
        [$delay findITerm Y] connect $net
        $input connect $net
        estimate_parasitics -placement
        set trial [pin_arrivals $pins]
        set out [excess $trial $low $high]
        set off [expr {abs($mean - [tcl::mathop::+ {*}$trial] / double([llength $trial]))}]
        if {$out < [lindex $best 1] - 0.5 || ($out <= [lindex $best 1] + 0.5 && $off < [lindex $best 3])} {
          set best [list [list buffer $cell_name] $out 0.0 $off]
        }
        $input disconnect
        $input connect $home
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $net
      }
    }
    lassign $best move out distance off
    if {$move eq {}} {
      puts [format "cts: %s keeps its clock, %.1f ps outside the window" $cell $now]
      continue
    }
    lassign $move kind what
    if {$kind eq "net"} {
      $input disconnect
      $input connect $what
      set told "from [$what getName]"
      # a tree buffer left without loads goes
      set driver {}
      foreach term [$home getITerms] {
        if {[$term isOutputSignal]} {
          set driver $term
        }
      }
      if {[llength [$home getITerms]] == 1 && $driver ne {} && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set spare [$driver getInst]
        set told "$told; [$spare getName] goes"
        [$spare findITerm A] disconnect
        odb::dbInst_destroy $spare
        odb::dbNet_destroy $home
      }
    } else {
      set delay [odb::dbInst_create $block [[ord::get_db] findMaster $what] [unique_inst_name $block clkdly]]
      set net [odb::dbNet_create $block "[$delay getName]_clk"]
      $net setSigType CLOCK
      $delay setLocation $x $y
      $delay setPlacementStatus PLACED
      $input disconnect
      [$delay findITerm A] connect $home
      [$delay findITerm Y] connect $net
      $input connect $net
      set told "behind [$delay getName] ($what)"
    }
    incr moved
    puts [format "cts: %s clocked %s: its %d registers %.1f ps outside the window, now %.1f" $cell $told [llength $pins] $now $out]
    clock_network $block $clock
  }
  estimate_parasitics -placement
  puts [format "cts: %d branches moved; %s registers' mean %.1f ps before, %.1f after" $moved $clock $mean [register_mean $clock]]
}

# A buffer of the ungated tree whose only load is a clock gate's clock pin delays that gate for the
# tree's balance. It goes below the gate, between the gate's output and the gate's registers, so that
# it switches only in the cycles that the gate lets through: the tree builder left 19 such buffers on
# the ungated tree of the routed layout of acae0d6 (0.080 mW of its 1.359 mW clock power in the clean
# run), 14 of them above gates that pass fewer than a fifth of the clean run's cycles. The gate's pin
# (2.3 fF) then loads the net above in place of the buffer's, and the branch balance below corrects
# what leaves its window. Chains of such buffers go below one by one. Left beside the gate, the buffer
# had drawn the ungated net out to the gate: 50 um more wire on the root net, which made the gates of
# the output unit 9 ps later at SS and cost hold buffers on the scan paths into them.
proc delay_below_gates {block} {
  global net_gating
  set moved 0
  set again 1
  while {$again} {
    set again 0
    clock_network $block core_clk
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set input [$inst findITerm A]
      set output [$inst findITerm Y]
      if {[$input getNet] eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      set mid [$output getNet]
      if {![dict exists $net_gating [$mid getName]] || [dict get $net_gating [$mid getName]] ne "core_clk"} {
        continue
      }
      set loads {}
      foreach term [$mid getITerms] {
        if {[$term isInputSignal]} {
          lappend loads $term
        }
      }
      if {[llength $loads] != 1 || [llength [$mid getBTerms]] > 0} {
        continue
      }
      set gate [[lindex $loads 0] getInst]
      set gclk [$gate findITerm GCLK]
      if {$gclk eq "NULL" || [[[lindex $loads 0] getMTerm] getName] ne "CLK" || [$gclk getNet] eq "NULL"} {
        continue
      }
      set above [$input getNet]
      set below [$gclk getNet]
      [lindex $loads 0] disconnect
      $input disconnect
      $output disconnect
      $gclk disconnect
      [$gate findITerm CLK] connect $above
      $gclk connect $mid
      $input connect $mid
      $output connect $below
      # the gate takes the buffer's place, where the tree branched to it, and the buffer stands beside
      # it and drives the wire to the gate's registers: the ungated net keeps its shape, and the wire
      # that led to the gate now switches with the gate. A gate in a placement region stays there.
      if {[$gate getGroup] eq "NULL"} {
        $gate setLocation {*}[$inst getLocation]
      } else {
        $inst setLocation {*}[$gate getLocation]
      }
      incr moved
      set again 1
      puts "cts: [$inst getName] goes below [$gate getName]"
      break
    }
  }
  estimate_parasitics -placement
  puts "cts: $moved buffers moved below their clock gates"
}

# Chains of two buffers that hang side by side on one net of the ungated tree and end on a few
# registers each are joined into one chain: the tree builder gave the 16 ungated registers of the
# register file and the core reset synchroniser (within 13 by 40 um) six chains of two buffers, 12
# cells that switch every cycle (0.038 mW of the clean run on the routed layout of acae0d6). The
# kept chain's last buffer stands at the centre of all the registers, in the smallest size that keeps
# their clock slew at SS within 45 ps (10 ps under the tree's bound); the branch balance below brings
# them back into the window.
proc join_register_chains {block} {
  global net_gating
  set dbu [$block getDbUnitsPerMicron]
  clock_network $block core_clk
  set groups {}
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set above [[$inst findITerm A] getNet]
    set mid [[$inst findITerm Y] getNet]
    if {$above eq "NULL" || $mid eq "NULL" || ![dict exists $net_gating [$above getName]]
        || [dict get $net_gating [$above getName]] ne "core_clk"} {
      continue
    }
    set loads [lmap term [$mid getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      continue
    }
    set leaf [[lindex $loads 0] getInst]
    set leaf_net [[$leaf findITerm Y] getNet]
    set registers [lmap term [$leaf_net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
    set plain 1
    foreach term $registers {
      set pin [get_pins -quiet "[[$term getInst] getName]/[[$term getMTerm] getName]"]
      if {$pin eq "" || ![get_property $pin is_register_clock] || [[[$term getInst] getMaster] isBlock]} {
        set plain 0
      }
    }
    if {$plain && [llength $registers]} {
      dict lappend groups [$above getName] [list $inst $leaf $leaf_net]
    }
  }
  dict for {above chains} $groups {
    if {[llength $chains] < 2} {
      continue
    }
    lassign [lindex $chains 0] first_inst leaf leaf_net
    foreach chain [lrange $chains 1 end] {
      lassign $chain inst other other_net
      foreach term [$other_net getITerms] {
        if {[$term isInputSignal]} {
          $term disconnect
          $term connect $leaf_net
        }
      }
      set mid [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $other
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $other_net
      odb::dbNet_destroy $mid
    }
    set xs {}
    set ys {}
    foreach term [$leaf_net getITerms] {
      if {[$term isInputSignal]} {
        lassign [$term getAvgXY] ok x y
        lappend xs $x
        lappend ys $y
      }
    }
    set cx [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set cy [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $leaf setLocation $cx $cy
    foreach size {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} {
      $leaf swapMaster [[ord::get_db] findMaster $size]
      estimate_parasitics -placement
      set worst 0.0
      foreach term [$leaf_net getITerms] {
        if {[$term isInputSignal]} {
          set worst [expr {max($worst, [get_property [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"] slew_max_rise])}]
        }
      }
      if {$worst <= $::env(FLOW_CTS_MAX_SLEW) - 10} {
        break
      }
    }
    puts [format "cts: %d chains on %s joined behind %s (%s), %d registers, clock slew at SS %.1f ps" \
      [llength $chains] $above [$leaf getName] $size [llength $xs] $worst]
  }
  estimate_parasitics -placement
}

join_register_chains $block
delay_below_gates $block
centre_slow_leaves $block
hang_srams $block $buffers $offset
hang_srams $block $buffers $offset
# after the SRAM buffers, whose wires load the nets they hang on and slow the branches there
balance_branches $block core_clk $::env(FLOW_CTS_BRANCH_WINDOW)
detailed_placement
estimate_parasitics -placement
set mean [register_mean core_clk]
dict for {name buffer} $buffers {
  puts [format "cts: %s clocked from %s, %.1f ps ahead of the registers' mean of %.1f ps" $name \
    [[[$buffer findITerm A] getNet] getName] [expr {$mean - [late_arrival "$name/clk"]}] $mean]
}

# repair at both corners: setup first, then hold; the count of hold buffers is told by the names
detailed_placement
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(FLOW_SETUP_MARGIN)
set before [llength [$block getInsts]]
repair_timing -hold -hold_margin $::env(FLOW_HOLD_MARGIN)
puts "cts: hold repair added [expr {[llength [$block getInsts]] - $before}] cells"
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
write_stage $::env(FLOW_OUT)
write_verilog $::env(FLOW_OUT).v
