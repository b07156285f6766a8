# the netlist of a layout, for gate-level simulation of the same database that power reads
source flow/common.tcl
set_thread_count 4
read_views TT
read_def $::env(FLOW_DEF)

# taps, fill and decaps have no signal pins and are left out
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(FLOW_OUT)
