# ==============================================================================
# frame_pdn.tcl: supply connections onto the frame's power grid
# ==============================================================================

# The grid came with the frame and is not drawn again. The supply connections
# are those of the base revision's grid script, run here command by command,
# so that the cells of the final netlist join the same nets.
set channel [open $::env(FRAME_BASE_PDN)]
set script  [read $channel]
close $channel

set command ""
set taken {}
foreach line [split $script "\n"] {
  append command $line "\n"
  if {![info complete $command]} continue
  if {[regexp {^\s*(\S+)} $command -> name] && $name in {add_global_connection global_connect set_voltage_domain}} {
    eval $command
    dict incr taken $name
  }
  set command ""
}
if {![dict exists $taken add_global_connection] || ![dict exists $taken global_connect]} {
  utl::error FLW 1002 "$::env(FRAME_BASE_PDN) gave no supply connections"
}
utl::info FLW 1003 "supply connections taken from $::env(FRAME_BASE_PDN): $taken"

# A grid of the wires already there: the grid step then adds nothing.
define_pdn_grid -existing
