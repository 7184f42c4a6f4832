# ==============================================================================
# top_final_report.tcl: slack and clock arrivals of the routed top
# ==============================================================================

source $::env(RCFL_FLOW)/stage_util.tcl

# The stock report reads the extracted parasitics once. Each corner gets them
# here, so that hold at the fast corner is timed with them too.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

report_slack 6_final
report_clock_skew -include_internal_latency > $::env(REPORTS_DIR)/6_final.skew.rpt

# ------------------------------------------------------------------------------
# Clock arrivals
# ------------------------------------------------------------------------------

# Early and late arrival, and slew, at each register and partition clock pin at
# every corner, for the skew and balance check
set table [open $::env(REPORTS_DIR)/6_final.clock.tsv w]
puts $table "corner\tclock\tkind\tpin\tcell\tearly\tlate\tslew"
foreach clock [all_clocks] {
  set head "([get_name $clock] ^) r "
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set kind [expr {[[$inst getMaster] isBlock] ? "partition" : "register"}]
    foreach corner $::env(CORNERS) {
      with_output_to_variable text { report_arrival -scene $corner -digits 1 $pin }
      set at [string first $head $text]
      if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        utl::error FLW 983 "no arrival of [get_name $clock] at [get_full_name $pin]"
      }
      with_output_to_variable text { report_slews -scenes $corner -digits 1 $pin }
      set slew [tcl::mathfunc::max {*}[regexp -all -inline {[0-9.]+(?=\s|$)} [lindex [split [string trim $text] "\n"] end]]]
      puts $table "$corner\t[get_name $clock]\t$kind\t[get_full_name $pin]\t[[$inst getMaster] getName]\t$early\t$late\t$slew"
    }
  }
}
close $table
