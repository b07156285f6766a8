# usage: gatesyn tools/synth.tcl OUT_DIR SDC FILE.sv...
lassign $argv out_dir sdc
set sources [lrange $argv 2 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count 8

# libraries at the slow corner; the first file sets the units, the macros come last
set libraries {}
foreach vt {R L SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend libraries [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_2*.lib*]] 0]
  }
  lappend libraries $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
lappend libraries $platform/lib/NLDM/fakeram7_64x256.lib $platform/lib/NLDM/fakeram7_256x256.lib
read_liberty $libraries
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library [list $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef $platform/lef/fakeram7_64x256.lef $platform/lef/fakeram7_256x256.lef]

set_dont_use $::env(FLOW_DONT_USE)

# SLVT only where a path needs it
set_layout_estimate -figures {leak_price 0.25}

# registers keep their names and stay apart, so that the sign-off register check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# the units stay apart so that each cell carries its unit's path; so do the deinterleaver's
# read-select and write-data slices, which the layout places in the channels between the macros,
# and its stream split, which the layout places where the stream enters the south row
set_keep_hierarchy {tfec_front tfec_isyn tfec_ikes tfec_ichien tfec_ibuf tfec_dintl tfec_osyn tfec_oera
  tfec_okes tfec_ochien tfec_obuf tfec_out tfec_regs tfec_ring tfec_dintl_rdsel tfec_dintl_wdata
  tfec_dintl_wsplit}

read_rtl -top tfec_slice $sources
set unit_separator /
read_sdc -read_dir /opt/signoff $sdc

# the inner stages guide the equivalence check (make equivalence); they do not change the netlist
synthesize -effort medium -stages $out_dir/stages
write_netlist -flat -paths $out_dir/tfec_slice.v
report_results
report_checks -path_count 10 > $out_dir/checks.rpt
report_cell_usage > $out_dir/cells.rpt
report_design_area
