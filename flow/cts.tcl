# clock trees, the SRAM clock pins hung early on the register tree, and timing repair at the slow
# and fast corners
source flow/common.tcl
source flow/corners.tcl
read_corner_views {SS FF}
read_db $::env(FLOW_IN)
read_sdc $::env(FLOW_SDC)
set_wire_values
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
set buffers {}
dict for {name old_net} $srams {
  set inst [$block findInst $name]
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] ok pin_x pin_y
  set buffer [odb::dbInst_create $block $sram_buffer "sram_clk_buf_[llength [$block getInsts]]"]
  set clock_net [odb::dbNet_create $block "[$buffer getName]_clk"]
  $clock_net setSigType CLOCK
  [$buffer findITerm Y] connect $clock_net
  $pin connect $clock_net
  set side [expr {[$inst getOrient] eq "MY" ? 1 : -1}]
  $buffer setLocation [expr {$pin_x + $side * round(3 * $dbu)}] $pin_y
  $buffer setPlacementStatus PLACED
  dict set buffers $name $buffer
}

# every net of the ungated core_clk tree that arrives ahead of the target by about a buffer and a wire
# is tried; the error counts with a small weight on the distance, so that a nearer net wins among those
# close enough. Each choice loads the tree and moves the registers' mean, so a second pass corrects it.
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
  set tree_nets {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf_*_core_clk [$inst getName]]} {
      lappend tree_nets [list [[$inst findITerm Y] getNet] [late_arrival [$inst getName]/Y]]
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
        set distance [expr {min($distance, abs($x - $pin_x) + abs($y - $pin_y))}]
      }
      set distance [expr {$distance / double($dbu)}]
      $input connect $net
      estimate_parasitics -placement
      set error [expr {[late_arrival "$name/clk"] - $target}]
      set cost [expr {abs($error) + 0.05 * $distance}]
      if {$best eq {} || $cost < [lindex $best 3]} {
        set best [list $net $error $distance $cost]
      }
      $input disconnect
    }
    if {$best eq {}} {
      error "cts: no tree net near $name arrives ahead of the SRAM clock target"
    }
    lassign $best net error distance cost
    $input connect $net
  }
  estimate_parasitics -placement
}

hang_srams $block $buffers $offset
hang_srams $block $buffers $offset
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
