# hand-off views of the routed slice at one corner: Liberty timing model, and at the slow corner also the
# LEF abstract and the netlist without taps and fill. The SDC read here has no set_driving_cell, whose slow-corner driver would
# otherwise count into every arc of the model.
source flow/common.tcl
set corner $::env(FLOW_CORNER)
read_views $corner
read_db $::env(FLOW_IN)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_wire_values
read_spef $::env(FLOW_SPEF)
set out $::env(FLOW_OUT)

write_timing_model -library_name tfec_slice_$corner -cell_name tfec_slice $out/tfec_slice_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/tfec_slice.lef
  # the netlist for simulation and timing: taps and fill have no function and no timing view
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $out/tfec_slice.v
}
