# ECO on the routed layout: repair of the last setup and hold misses on extracted wires at the slow
# and fast corners, then fill in every row, supplies, and the hand-off files
source flow/common.tcl
source flow/corners.tcl
source flow/leakage.tcl
read_corner_views {SS FF}
read_db $::env(FLOW_IN)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_wire_values
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use $::env(FLOW_DONT_USE)
set rules $platform/rcx_patterns.rules
set out $::env(FLOW_OUT)

# repair rounds: each extracts, repairs, routes the changed nets again and keeps only rounds that gain
extract_parasitics -ext_model_file $rules -for_timing
report_worst_slack -max
report_worst_slack -min
# hold: only ends that miss the margin get buffers; the others keep what they have
repair_routed_timing -setup_margin $::env(FLOW_SETUP_MARGIN) -hold_margin $::env(FLOW_ECO_HOLD_MARGIN) \
  -hold_args {-hold_missed_only} -extract_args [list -ext_model_file $rules] -route_args [list -verbose 0]
report_worst_slack -max
report_worst_slack -min

# leakage: LVT and SLVT cells with slack go to their RVT twins, while setup keeps its own margin
recover_leakage -setup_margin $::env(FLOW_LEAKAGE_SETUP_MARGIN) -hold_margin $::env(FLOW_ECO_HOLD_MARGIN) \
  -dont_use $::env(FLOW_DONT_USE) -order $::env(FLOW_LEAKAGE_ORDER) \
  -recover_power $::env(FLOW_LEAKAGE_RECOVER_POWER) -extract_args [list -ext_model_file $rules] \
  -route_args [list -verbose 0]

# fill: plain fillers, since decaps after routing can break spacing to the wires; taps stay
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose
detailed_route -check_only -output_drc [file dirname $out]/drc.rpt

# the database and DEF come before the final extraction, which drops the router's patches
write_stage $out
write_verilog $out.v
extract_parasitics -ext_model_file $rules
write_spef $out.spef
report_worst_slack -max
report_worst_slack -min
