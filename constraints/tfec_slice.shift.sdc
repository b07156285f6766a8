# scan shift mode; times in ps, loads in fF
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# clocks: both clock ports carry the 100 MHz shift clock
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# shift mode holds the scan controls high
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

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

# ring domain ports, scan chain 15 among them
set ring_inputs [get_ports {ring_in_data[*] ring_in_frame scan_in[15]}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_frame scan_out[15]}]
set_input_delay {*}$ring_outside -max 3000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 3000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# core domain ports
set core_inputs [get_ports {line_data[*] line_valid line_sob scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_outputs [get_ports {client_data[*] client_valid client_sob client_uncorr alarm_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max 3000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 3000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# cells inside a unit: the netlist names them u_unit.name; synthesis, which keeps the units apart, u_unit/name
set unit .
if {[info exists unit_separator]} {
  set unit $unit_separator
}

# reset: in scan mode rst_n drives the internal resets directly, so its bound covers every reset flop.
# It is asynchronous to both shift clocks; hold is not checked.
set_max_delay 5000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ring to core: port enable and snapshot request toggle into two-flop synchronisers.
# The clocks stay unrelated in shift; one functional core cycle bounds the wire as in the functional mode.
set ring_to_core [get_pins [list u_regs${unit}u_sync_port_en.meta*/D u_regs${unit}u_sync_snap.meta*/D]]
set_max_delay 930 -ignore_clock_latency -from [get_clocks ring_clk] -to $ring_to_core
set_false_path -hold -from [get_clocks ring_clk] -to $ring_to_core

# core to ring: snapshot done toggle and status bits into two-flop synchronisers, bounded as above.
set core_to_ring [get_pins [list u_ring${unit}u_sync_done.meta*/D u_ring${unit}g_status*.u_sync_status.meta*/D]]
set_max_delay 930 -ignore_clock_latency -from [get_clocks core_clk] -to $core_to_ring
set_false_path -hold -from [get_clocks core_clk] -to $core_to_ring

# reset handshake, core to ring: rg_core_up, low from the core reset until the ring acknowledges it, into
# a two-flop synchroniser; the ring clears CTRL and SNAP while it reads low. Bounded as above.
set core_up_to_ring [get_pins u_ring${unit}u_sync_core_up.meta*/D]
set_max_delay 930 -ignore_clock_latency -from [get_clocks core_clk] -to $core_up_to_ring
set_false_path -hold -from [get_clocks core_clk] -to $core_up_to_ring

# reset handshake, ring to core: rg_ring_ack, the ring's echo of rg_core_up, into a two-flop synchroniser;
# the core acts on port enable and snapshot toggle only once it has read low. Bounded as above.
set ring_ack_to_core [get_pins u_regs${unit}u_sync_ring_ack.meta*/D]
set_max_delay 930 -ignore_clock_latency -from [get_clocks ring_clk] -to $ring_ack_to_core
set_false_path -hold -from [get_clocks ring_clk] -to $ring_ack_to_core

# core to ring: counter shadows, stable while the ring reads them; bounded as in the functional mode.
set shadows [get_cells u_regs${unit}rg_shadow*]
set_max_delay 3200 -ignore_clock_latency -from $shadows -to [get_clocks ring_clk]
set_false_path -hold -from $shadows -to [get_clocks ring_clk]
