# global route, repair on its wires at the slow and fast corners, antennas, detailed route on M2 to M7
# (M1 for pin access only; M8 and M9 hold the grid)
source flow/common.tcl
source flow/corners.tcl
read_corner_views {SS FF}
read_db $::env(FLOW_IN)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_wire_values
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use $::env(FLOW_DONT_USE)
set out $::env(FLOW_OUT)

# global route: no overflow is accepted
global_route -verbose -congestion_report_file [file dirname $out]/congestion.rpt

# repair on global-route wires; the routes of the changed nets follow
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(FLOW_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(FLOW_HOLD_MARGIN)
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# antennas: the kit's LEF has no antenna rules, so this counts nothing unless the rules change
set antennas [check_antennas]
if {$antennas > 0} {
  repair_antennas "" -jumper_only
}

detailed_route -output_drc [file dirname $out]/route_drc.rpt -verbose 1
write_stage $out
write_verilog $out.v
