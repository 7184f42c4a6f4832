# ==============================================================================
# stage_util.tcl: views and gates written at the end of a stage
# ==============================================================================

# DEF for sign-off and pictures, Verilog for the equivalence check
proc save_views {stage} {
  write_def $::env(RESULTS_DIR)/$stage.def
  write_verilog -remove_cells {TAPCELL*} $::env(RESULTS_DIR)/$stage.v
}

# Every endpoint is timed, so that no path escapes repair or sign-off.
proc require_constrained_endpoints {} {
  with_output_to_variable found { check_setup -verbose -unconstrained_endpoints }
  if {[regexp {([0-9]+) unconstrained endpoint} $found -> count] && $count > 0} {
    puts $found
    utl::error FLW 941 "$count unconstrained endpoints"
  }
}

# Setup at the slow corner, hold at the fast one, and the summary figures
proc report_slack {stage} {
  set file $::env(REPORTS_DIR)/$stage.timing.rpt
  report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded \
    -fields {slew capacitance fanout input_pin} -digits 1 > $file
  report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout input_pin} -digits 1 >> $file

  with_output_to_variable setup { report_worst_slack -max -digits 1 }
  with_output_to_variable total { report_tns -max -digits 1 }
  with_output_to_variable hold  { report_worst_slack -min -digits 1 }
  set channel [open $::env(REPORTS_DIR)/$stage.slack.txt w]
  puts $channel "setup [string trim $setup]"
  puts $channel "tns   [string trim $total]"
  puts $channel "hold  [string trim $hold]"
  close $channel
}
