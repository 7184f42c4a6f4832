# ==============================================================================
# write_abstract.tcl: timing view and LEF of a routed partition
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

# The view is written without the boundary's driving cells, which would
# otherwise count the driver of the clock port into every arc.
set stage  $::env(ABSTRACT_STAGE)
set source [open $::env(RESULTS_DIR)/$stage.sdc]
set target [open $::env(RESULTS_DIR)/$stage.abstract.sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $target $line
  }
}
close $source
close $target

load_design $stage.odb $stage.abstract.sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/$stage.spef

# The top balances its tree against the partition's own insertion delay.
set_clock_latency -source 0 [all_clocks]

# One corner a session, so that no corner's delays leak into another's view.
set corner $::env(CORNERS)
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
