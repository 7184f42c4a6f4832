# ==============================================================================
# after_final_report.tcl: slack and clock arrivals of the routed partition
# ==============================================================================

source $::env(RCFL_FLOW)/stage_util.tcl

# The stock report reads the extracted parasitics once. Each corner gets them
# here, so that hold at the fast corner is timed with them too.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

report_slack 6_final

# ------------------------------------------------------------------------------
# Clock arrivals
# ------------------------------------------------------------------------------

# Early and late arrival at each register and macro clock pin at every corner,
# for the skew and insertion delay check
set table [open $::env(REPORTS_DIR)/6_final.clock.tsv w]
puts $table "corner\tkind\tpin\tearly\tlate"
foreach clock [all_clocks] {
  set head "([get_name $clock] ^) r "
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set kind [expr {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] ? "macro" : "register"}]
    foreach corner $::env(CORNERS) {
      with_output_to_variable text { report_arrival -scene $corner -digits 1 $pin }
      set at [string first $head $text]
      if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        utl::error FLW 942 "no arrival of [get_name $clock] at [get_full_name $pin]"
      }
      puts $table "$corner\t$kind\t[get_full_name $pin]\t$early\t$late"
    }
  }
}
close $table
