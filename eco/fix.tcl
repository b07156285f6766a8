# ECO timing repair at one corner and mode (layout tool): hold delay cells on ECO endpoints only.
# Each listed endpoint pin whose hold slack is under ECO_HOLD_MARGIN gets a delay cell
# (HB1xp67_ASAP7_75t_R) in front of it alone (insert_buffer -load_pins), up to ECO_HOLD_CELLS in series,
# while its setup slack at this corner stays 30 ps over ECO_SETUP_MARGIN (the slow corner is judged
# after the repair's routing). The cells are placed at the endpoint's cell and legalised by eco/place.py afterwards.
# Settings: ECO_IN (DEF), ECO_SPEF_IN, ECO_CORNER, ECO_MODE, ECO_SDC_DIR, ECO_SDC, ECO_PINS (file of
# pins), ECO_HOLD_MARGIN, ECO_SETUP_MARGIN (ps), ECO_HOLD_CELLS, ECO_OUT (path without suffix): writes
# ECO_OUT.def and ECO_OUT.fix (lines "cell NAME MASTER PIN" and "net NAME").
source flow/common.tcl
set corner $::env(ECO_CORNER)
set mode $::env(ECO_MODE)
read_views $corner
read_def $::env(ECO_IN)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC_DIR)/tfec_slice.$mode.sdc
if {[info exists ::env(ECO_SDC)] && $::env(ECO_SDC) ne ""} {
  read_sdc $::env(ECO_SDC)
}
set_wire_values
read_spef $::env(ECO_SPEF_IN)
set out $::env(ECO_OUT)
set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)
set most $::env(ECO_HOLD_CELLS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set handle [open $::env(ECO_PINS)]
set pins [regexp -all -inline {\S+} [read $handle]]
close $handle

proc slack {pin flag} {
  set value [get_property [get_pins $pin] slack_$flag]
  if {$value eq "INF" || $value eq "inf" || $value eq ""} {
    return 1e9
  }
  return $value
}

set record [open $out.fix w]
set added 0
foreach pin $pins {
  if {[llength [get_pins -quiet $pin]] == 0} {
    puts "fix: no pin $pin"
    continue
  }
  set inst_name [get_full_name [[get_pins $pin] instance]]
  set db_inst [$block findInst $inst_name]
  if {$db_inst eq "NULL"} {
    set db_inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  lassign [$db_inst getLocation] x y
  for {set step 0} {$step < $most} {incr step} {
    set hold [slack $pin min]
    set setup [slack $pin max]
    if {$hold >= $hold_margin} {
      break
    }
    if {$setup < $setup_margin + 30} {
      puts "fix: $pin: setup [format %.1f $setup] ps at $corner leaves no room for a delay cell"
      break
    }
    set cell [insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins [get_pins $pin] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_hold -net_name eco_hold_net]
    set name [get_full_name $cell]
    set new_hold [slack $pin min]
    set new_setup [slack $pin max]
    set net [[[$block findInst $name] findITerm Y] getNet]
    puts $record "cell $name HB1xp67_ASAP7_75t_R $pin"
    puts $record "net [$net getName]"
    foreach iterm [[$block findInst $name] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        puts $record "net [[$iterm getNet] getName]"
      }
    }
    incr added
    puts "fix: $pin: hold [format %.1f $hold] -> [format %.1f $new_hold] ps, setup [format %.1f $setup] -> [format %.1f $new_setup] ps at $corner ($name)"
  }
}
close $record
puts "fix: $corner $mode: $added delay cells"
write_def $out.def
