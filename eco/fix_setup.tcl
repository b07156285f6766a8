# ECO design and setup repair at the slow corner in the func mode (layout tool), confined to the ECO: every start
# cell is dont_touch, and so is every start net whose pins the ECO did not change, so that
# repair_design and repair_timing can only size the new cells (drive and threshold voltage) and buffer the ECO's nets.
# New and resized cells are legalised by eco/place.py and routed again afterwards.
# Settings: ECO_IN (DEF), ECO_SPEF_IN (SS), ECO_SDC_DIR, ECO_SDC, ECO_CELLS (file of the ECO's cells),
# ECO_NETS (file of the ECO's nets), ECO_SETUP_MARGIN (ps), FLOW_DONT_USE, ECO_OUT (path without
# suffix): writes ECO_OUT.def and ECO_OUT.fix (lines "cell NAME MASTER new|resized" and "net NAME").
source flow/common.tcl
read_views SS
read_def $::env(ECO_IN)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC_DIR)/tfec_slice.func.sdc
if {[info exists ::env(ECO_SDC)] && $::env(ECO_SDC) ne ""} {
  read_sdc $::env(ECO_SDC)
}
set_wire_values
read_spef $::env(ECO_SPEF_IN)
set_dont_use $::env(FLOW_DONT_USE)
set out $::env(ECO_OUT)
set block [ord::get_db_block]

proc words {path} {
  set handle [open $path]
  set result [regexp -all -inline {\S+} [read $handle]]
  close $handle
  return $result
}
set eco_cells [dict create]
foreach name [words $::env(ECO_CELLS)] {
  dict set eco_cells $name 1
}
set eco_nets [dict create]
foreach name [words $::env(ECO_NETS)] {
  dict set eco_nets $name 1
}

# start cells and untouched start nets held; masters of the ECO's cells noted
set masters [dict create]
set held_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $eco_cells $name]} {
    dict set masters $name [[$inst getMaster] getName]
  } else {
    $inst setDoNotTouch 1
    incr held_cells
  }
}
set held_nets 0
foreach net [$block getNets] {
  if {![dict exists $eco_nets [$net getName]] && ![$net isSpecial]} {
    $net setDoNotTouch 1
    incr held_nets
  }
}
puts "fix_setup: [dict size $masters] ECO cells free, $held_cells cells and $held_nets nets held"
report_worst_slack -max
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap
report_worst_slack -max

# then slew, capacitance and fanout of the ECO's nets: synthesis sized the new gates for its own
# estimate, and a decode of the ring's read address drove 15 pins from an xp33 gate at 0.44 ns.
# Before the setup repair it cost that repair its buffers (-25 ps at SS instead of +59).
repair_design
report_worst_slack -max

set record [open $out.fix w]
set new 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $masters $name]} {
    if {[dict get $masters $name] eq $master} {
      continue
    }
    puts $record "cell $name $master resized"
    incr resized
  } elseif {![$inst isDoNotTouch]} {
    puts $record "cell $name $master new"
    incr new
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      puts $record "net [[$iterm getNet] getName]"
    }
  }
}
close $record
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
puts "fix_setup: $new new cells, $resized ECO cells resized"
write_def $out.def
