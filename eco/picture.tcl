# Picture of the ECO's region of the final layout (openroad -exit, QT_QPA_PLATFORM=offscreen): the cells,
# the ECO's cells highlighted. Settings: ECO_IN (final DEF), ECO_CELLS (file of the ECO's
# cell names), ECO_OUT (PNG).
source flow/common.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $platform/lef/fakeram7_256x256.lef
read_def $::env(ECO_IN)

set block [ord::get_db_block]
set handle [open $::env(ECO_CELLS)]
set names [regexp -all -inline {\S+} [read $handle]]
close $handle
set x0 1e12
set y0 1e12
set x1 -1e12
set y1 -1e12
set cells {}
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  lappend cells $inst
  set box [$inst getBBox]
  set x0 [expr {min($x0, [$box xMin])}]
  set y0 [expr {min($y0, [$box yMin])}]
  set x1 [expr {max($x1, [$box xMax])}]
  set y1 [expr {max($y1, [$box yMax])}]
}
set dbu [$block getDbUnitsPerMicron]
set margin [expr {3 * $dbu}]
set area [list [expr {($x0 - $margin) / double($dbu)}] [expr {($y0 - $margin) / double($dbu)}] \
  [expr {($x1 + $margin) / double($dbu)}] [expr {($y1 + $margin) / double($dbu)}]]
puts "picture: [llength $cells] ECO cells in $area um"

proc save_picture {} {
  global cells area
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/StdCells/*" visible true
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/M1" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::clear_highlights -1
  foreach inst $cells {
    gui::highlight_inst [$inst getName] 0
  }
  save_image -area $area -resolution 0.05 $::env(ECO_OUT)
}
gui::show save_picture false
