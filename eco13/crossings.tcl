# Delays of the ring-to-core synchroniser paths that one ring_clk edge can launch together (the
# handshake's echo, CTRL bit 0, the snapshot request toggle and the DEG_THRESH load toggle), at one
# corner on that corner's SPEF (design review, row HS-1). Each path runs from the ring flop's clock
# pin to the D pin of the synchroniser's first stage, clock latency left out as the constraints'
# bounds leave it out. Prints one line a path and the spread (largest less smallest arrival); exits
# non-zero when a path is not found. Settings: ECO_IN (DEF), ECO_CORNER, ECO_SPEF_IN, ECO_SDC_DIR,
# ECO_SDC (optional), ECO_OUT (report).
source flow/common.tcl
set corner $::env(ECO_CORNER)
read_views $corner
read_def $::env(ECO_IN)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC_DIR)/tfec_slice.func.sdc
if {[info exists ::env(ECO_SDC)] && $::env(ECO_SDC) ne ""} {
  read_sdc $::env(ECO_SDC)
}
set_wire_values
read_spef $::env(ECO_SPEF_IN)
set paths {
  echo     u_ring.rg_ring_ack*     u_regs.u_sync_ring_ack.meta*
  ctrl     u_ring.port_en_q*       u_regs.u_sync_port_en.meta*
  snap_tgl u_ring.rg_snap_tgl*     u_regs.u_sync_snap.meta*
  deg_tgl  u_ring.rg_deg_tgl*      u_deg.u_sync_deg_tgl.meta*
}
set handle [open $::env(ECO_OUT) w]
set arrivals {}
foreach {name from to} $paths {
  set launch [get_cells $from]
  set capture [get_cells $to]
  if {[llength $launch] != 1 || [llength $capture] != 1} {
    puts "crossings: $name: [llength $launch] launch and [llength $capture] capture flops, expected one each"
    exit 1
  }
  set path [find_timing_paths -from [get_pins -of_objects $launch -filter "direction == input && name == CLK"] \
    -to [get_pins -of_objects $capture -filter "name == D"] -path_delay max]
  if {[llength $path] != 1} {
    puts "crossings: $name: no timed path"
    exit 1
  }
  # data arrival less the launch clock's arrival at the flop: clock-to-output and wires
  set arrival [expr {[get_property $path arrival] - [get_property [lindex [get_property $path points] 0] arrival]}]
  lappend arrivals $arrival
  puts $handle [format "%-9s %-24s -> %-30s %7.1f ps" $name [get_full_name $launch] [get_full_name $capture] $arrival]
}
set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
puts $handle [format "corner %s: largest %.1f ps, spread %.1f ps" $corner [tcl::mathfunc::max {*}$arrivals] $spread]
close $handle
puts "crossings: $corner: spread [format %.1f $spread] ps"
