# Timing of a layout at one corner and one mode (layout tool), one corner a session so that the fast
# corner gets its own parasitics and clock latencies, with the release flow's tool and extraction
# (flow/final.tcl, flow/clock_report.tcl). Parasitics: extracted with the kit's rules and written as
# SPEF (ECO_SPEF_OUT), or read from such a SPEF (ECO_SPEF_IN). Constraints: the mode's SDC, then the
# ECO's (ECO_SDC, optional). Writes ECO_OUT.rpt (worst paths) and ECO_OUT.txt: worst and total slack of
# setup and hold, and every endpoint with less slack than ECO_NEAR ps (default 60) with its slack.
# Settings: ECO_IN (DEF), ECO_CORNER, ECO_MODE, ECO_SDC_DIR, ECO_SDC, ECO_SPEF_OUT or ECO_SPEF_IN, ECO_OUT.
source flow/common.tcl
set corner $::env(ECO_CORNER)
set mode $::env(ECO_MODE)
read_views $corner
read_def $::env(ECO_IN)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC_DIR)/tfec_slice.$mode.sdc
if {[info exists ::env(ECO_SDC)] && $::env(ECO_SDC) ne ""} {
  read_sdc $::env(ECO_SDC)
}
set_wire_values
if {[info exists ::env(ECO_SPEF_OUT)] && $::env(ECO_SPEF_OUT) ne ""} {
  # the hand-off extraction of flow/final.tcl; timing then reads the SPEF, as a user of the views does
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(ECO_SPEF_OUT)
  read_spef $::env(ECO_SPEF_OUT)
} else {
  read_spef $::env(ECO_SPEF_IN)
}
set out $::env(ECO_OUT)
set near [expr {[info exists ::env(ECO_NEAR)] ? $::env(ECO_NEAR) : 60}]

set handle [open $out.txt w]
puts $handle "corner $corner mode $mode"
foreach {kind flag} {setup max hold min} {
  puts $handle "$kind worst [format %.2f [worst_slack -$flag]]"
  puts $handle "$kind total [format %.2f [total_negative_slack -$flag]]"
  with_output_to_variable text {
    report_checks -path_delay $flag -slack_max $near -group_path_count 100000 -endpoint_path_count 1 -format end
  }
  foreach line [split $text "\n"] {
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] >= 5 && [lindex $words end] in {(MET) (VIOLATED)}} {
      puts $handle "$kind end [lindex $words 0] [lindex $words end-1]"
    }
  }
}
close $handle
with_output_to_variable text {
  report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1
  report_check_types -max_slew -max_capacitance -violators
}
set handle [open $out.rpt w]
puts $handle $text
close $handle
puts "timing: $corner $mode: setup [format %.2f [worst_slack -max]] ps, hold [format %.2f [worst_slack -min]] ps"
