# ==============================================================================
# handoff_sta.tcl: port slacks of one hand-off level
# ==============================================================================

# Run as: sta -no_init -no_splash -exit scripts/handoff_sta.tcl, with
# HANDOFF_LEVEL, HANDOFF_FOLDER, HANDOFF_SDC, HANDOFF_LIBERTY and HANDOFF_SLACKS
# in the environment.

set level   $::env(HANDOFF_LEVEL)
set folder  $::env(HANDOFF_FOLDER)

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

foreach library $::env(HANDOFF_LIBERTY) {
  read_liberty $library
}
read_verilog $folder/$level.v
link_design $level
read_spef $folder/$level.spef
read_sdc $::env(HANDOFF_SDC)
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1

# ------------------------------------------------------------------------------
# Worst path of every endpoint
# ------------------------------------------------------------------------------

set slacks [open $::env(HANDOFF_SLACKS) w]
foreach side {max min} {
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
    set endpoint [$end pin]
    set start [get_property $end startpoint]
    puts $slacks [join [list $side [$end check_role] [$endpoint is_top_level_port] [$start is_top_level_port] \
      [format %.6f [expr {[$end slack] * 1e9}]] [get_full_name $endpoint] [get_full_name $start]] "\t"]
  }
}
close $slacks
puts "handoff_sta: $level [file tail $::env(HANDOFF_SDC)] done"
