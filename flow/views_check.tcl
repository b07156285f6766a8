# read-back of the hand-off views, as a user of the block reads them. FLOW_CHECK selects the check:
#   netlist MODE: the gate-level netlist links against the kit's slow views and the macros', and the
#                 mode's SDC applies to it
#   block CORNER: the abstract LEF loads with the kit's LEF, the block's Liberty of the corner loads,
#                 and a top that instantiates the block links against it and times through its arcs
# make reads the log: any warning or error fails the check
source flow/common.tcl
set views $::env(FLOW_VIEWS)
lassign $::env(FLOW_CHECK) check arg

if {$check eq "netlist"} {
  read_views SS
  read_verilog $views/tfec_slice.v
  link_design tfec_slice
  read_sdc $views/tfec_slice.$arg.sdc
  puts "views_check: netlist linked, [llength [get_cells *]] cells, $arg SDC read"
  report_checks -path_delay max -group_path_count 1 -format end
} elseif {$check eq "block"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $views/tfec_slice.lef
  read_liberty $views/tfec_slice_$arg.lib
  set lib [lindex [get_libs tfec_slice_$arg] 0]
  if {$lib eq ""} {
    error "views_check: no library tfec_slice_$arg"
  }
  # a top with one instance of the block, every pin or bus on a top port of the same name
  set width [dict create]
  set dirs [dict create]
  foreach pin [get_lib_pins tfec_slice_$arg/tfec_slice/*] {
    set name [get_name $pin]
    set bit -1
    regexp {^(\w+)\[(\d+)\]$} $name -> name bit
    if {![dict exists $width $name] || [dict get $width $name] < $bit} {
      dict set width $name $bit
    }
    dict set dirs $name [expr {[get_property $pin direction] eq "output" ? "output" : "input"}]
  }
  set top $::env(FLOW_OUT)/top_$arg.v
  set out [open $top w]
  puts $out "module top ([join [dict keys $width] {, }]);"
  dict for {name msb} $width {
    puts $out "  [dict get $dirs $name] [expr {$msb >= 0 ? "\[$msb:0\] " : ""}]$name;"
  }
  puts $out "  tfec_slice u_slice ([join [lmap name [dict keys $width] {format ".%s(%s)" $name $name}] {, }]);"
  puts $out "endmodule"
  close $out
  read_verilog $top
  link_design top
  create_clock -name core_clk -period 930 [get_ports core_clk]
  create_clock -name ring_clk -period 6400 [get_ports ring_clk]
  set_input_delay -clock core_clk 420 [get_ports {line_*}]
  set_output_delay -clock core_clk 465 [get_ports {client_*}]
  set arcs [llength [get_timing_edges -of_objects [get_cells u_slice]]]
  puts "views_check: block LEF and $arg Liberty loaded, [llength [get_lib_pins tfec_slice_$arg/tfec_slice/*]] pins, $arcs arcs"
  if {$arcs == 0} {
    error "views_check: the $arg model has no timing arc"
  }
  report_checks -from [get_ports line_*] -format end
  report_checks -to [get_ports client_*] -format end
} else {
  error "views_check: unknown check $check"
}
puts "views_check: done"
