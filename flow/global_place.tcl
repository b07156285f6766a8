# global placement, timing-driven at the slow corner
source flow/common.tcl
read_views SS
read_db $::env(FLOW_IN)
read_sdc $::env(FLOW_SDC)
set_wire_values
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use $::env(FLOW_DONT_USE)

# the deinterleaver's channels: each pair of facing macros (index i and i + 3) takes both read-select
# slices between its pin edges, so that only 30 bits a macro leave the row, and its write-data slice,
# whose 240 chunk registers drive the pair's write-data pins across the channel, so that only the
# pair's 40-bit branch of the chunk stream reaches the channel. The stream split stands 5 um high
# across the top of channel 0, where the stream from the inner buffer in the north-west reaches the
# south row: from there the stream toggles no wire to the east, and a branch only for its pair.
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
set west [[dict get $srams 0] getBBox]
set east [[dict get $srams 3] getBBox]
set top [expr {[$west yMax] + $halo}]
set region [odb::dbRegion_create $block stream_split]
odb::dbBox_create $region [expr {[$west xMax] + $halo}] $top [expr {[$east xMin] - $halo}] \
  [expr {$top + round(5.0 * [$block getDbUnitsPerMicron])}]
$region setRegionType INCLUSIVE
set split [odb::dbGroup_create $region stream_split]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_dintl\.g_macro\\?\[(\d+)\\?\]\.u_rdsel\.} $name -> index]} {
    [lindex $groups [expr {$index % 3}]] addInst $inst
  } elseif {[regexp {^u_dintl\.g_pair\\?\[(\d+)\\?\]\.u_wdata\.} $name -> index]} {
    [lindex $groups $index] addInst $inst
  } elseif {[string match {u_dintl.u_wsplit.*} $name]} {
    $split addInst $inst
  }
}
lappend groups $split
foreach group $groups {
  puts "global_place: [$group getName] holds [llength [$group getInsts]] cells"
}

global_placement -timing_driven -routability_driven -density $::env(FLOW_DENSITY) -random_seed 1
write_stage $::env(FLOW_OUT)
