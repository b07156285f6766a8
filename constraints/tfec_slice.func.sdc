# functional mode; times in ps, loads in fF
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# clocks
create_clock -name core_clk -period 930 [get_ports core_clk]
create_clock -name ring_clk -period 6400 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_clock_uncertainty -setup 190 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# functional mode holds the scan controls low
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports alarm_*]

# derates: 5% on cells and nets. The SRAM macros have a typical view only, so their delays take 10%
# either way and their setup and hold times grow by 10% at both edges.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram7_*]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram7_*]

# port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# line input
set line_inputs [get_ports {line_data[*] line_valid line_sob}]
set_input_delay {*}$core_outside -max 420 $line_inputs
set_input_delay {*}$core_outside -min 0 $line_inputs

# client output
set client_outputs [get_ports {client_data[*] client_valid client_sob client_uncorr}]
set_output_delay {*}$core_outside -max 465 $client_outputs
set_output_delay {*}$core_outside -min 0 $client_outputs

# alarms
set_output_delay {*}$core_outside -max 510 [get_ports alarm_*]
set_output_delay {*}$core_outside -min 0 [get_ports alarm_*]

# ring
set ring_inputs [get_ports {ring_in_data[*] ring_in_frame}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_frame}]
set_input_delay {*}$ring_outside -max 2600 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 2600 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# scan ports; chain 15 holds the ring domain's flops
set core_scan_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max 420 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 465 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$ring_outside -max 420 [get_ports {scan_in[15]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_outside -max 465 [get_ports {scan_out[15]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[15]}]

# cells inside a unit: the netlist names them u_unit.name; synthesis, which keeps the units apart, u_unit/name
set unit .
if {[info exists unit_separator]} {
  set unit $unit_separator
}

# reset: rst_n is asynchronous at the pin and reaches only the two reset synchronisers here.
# The bound keeps its wire within one core cycle; hold is meaningless for an asynchronous input.
set_max_delay 930 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ring to core: port enable and snapshot request toggle into two-flop synchronisers.
# The bound of one core cycle keeps the metastability window of the first stage; hold is not checked across unrelated clocks.
set ring_to_core [get_pins [list u_regs${unit}u_sync_port_en.meta*/D u_regs${unit}u_sync_snap.meta*/D]]
set_max_delay 930 -ignore_clock_latency -from [get_clocks ring_clk] -to $ring_to_core
set_false_path -hold -from [get_clocks ring_clk] -to $ring_to_core

# core to ring: snapshot done toggle and status bits into two-flop synchronisers, bounded as above.
set core_to_ring [get_pins [list u_ring${unit}u_sync_done.meta*/D u_ring${unit}g_status*.u_sync_status.meta*/D]]
set_max_delay 930 -ignore_clock_latency -from [get_clocks core_clk] -to $core_to_ring
set_false_path -hold -from [get_clocks core_clk] -to $core_to_ring

# core to ring: counter shadows, held stable from the snapshot until the next request and read only
# after the done toggle has passed its synchroniser (two ring cycles). Half a ring cycle leaves that margin.
set shadows [get_cells u_regs${unit}rg_shadow*]
set_max_delay 3200 -ignore_clock_latency -from $shadows -to [get_clocks ring_clk]
set_false_path -hold -from $shadows -to [get_clocks ring_clk]
