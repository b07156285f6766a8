# hand-off views of the routed slice at one corner: Liberty timing model, and at the slow corner also the
# LEF abstract and the SDC. The SDC read here has no set_driving_cell, whose slow-corner driver would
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
  write_sdc $out/tfec_slice.sdc
}
