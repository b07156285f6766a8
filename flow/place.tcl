# placement with repair: port buffers, electrical repair (the scan enable tree among it), legalisation,
# setup repair on ideal clocks at the slow corner
source flow/common.tcl
read_views SS
read_db $::env(FLOW_IN)
read_sdc $::env(FLOW_SDC)
set_wire_values
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use $::env(FLOW_DONT_USE)

buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
optimize_mirroring
check_placement -verbose
write_stage $::env(FLOW_OUT)
write_verilog $::env(FLOW_OUT).v
