# global placement, timing-driven at the slow corner
source flow/common.tcl
read_views SS
read_db $::env(FLOW_IN)
read_sdc $::env(FLOW_SDC)
set_wire_values
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use $::env(FLOW_DONT_USE)

# the deinterleaver's channels: each pair of facing macros (index i and i + 3) takes both read-select
# slices between its pin edges, so that only 30 bits a macro leave the row. The write-data slices stay
# free: they read the same two staging rows, so beside the staging registers they send 240 wires to
# each pair, where in the channels they would draw all 480 into each of the three.
set block [ord::get_db_block]
set halo [expr {round($::env(FLOW_MACRO_HALO_X) * [$block getDbUnitsPerMicron])}]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^u_dintl\.g_macro\\?\[(\d+)\\?\]\.} [$inst getName] -> index]} {
    dict set srams $index $inst
  }
}
set groups {}
for {set pair 0} {$pair < 3} {incr pair} {
  set west [[dict get $srams $pair] getBBox]
  set east [[dict get $srams [expr {$pair + 3}]] getBBox]
  set region [odb::dbRegion_create $block channel_$pair]
  odb::dbBox_create $region [expr {[$west xMax] + $halo}] [$west yMin] [expr {[$east xMin] - $halo}] [$east yMax]
  $region setRegionType INCLUSIVE
  lappend groups [odb::dbGroup_create $region channel_$pair]
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_dintl\.g_macro\\?\[(\d+)\\?\]\.u_rdsel\.} $name -> index]} {
    [lindex $groups [expr {$index % 3}]] addInst $inst
  }
}
foreach group $groups {
  puts "global_place: [$group getName] holds [llength [$group getInsts]] cells"
}

global_placement -timing_driven -routability_driven -density $::env(FLOW_DENSITY) -random_seed 1
write_stage $::env(FLOW_OUT)
