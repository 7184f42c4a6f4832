# ==============================================================================
# frame_taps.tcl: tap cells of the base revision
# ==============================================================================

# The frame's reader places only cells of the netlist, which has no taps, so
# each tap is made again from the base revision's list, with its name, place,
# orientation and status. The rows arrive already cut round the macros.
set block   [ord::get_db_block]
set db      [ord::get_db]
set channel [open $::env(FRAME_TAPS)]
gets $channel
set count 0
while {[gets $channel line] >= 0} {
  lassign [split $line "\t"] name master_name x y orient status
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 998 "no master $master_name for tap $name"
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    utl::error FLW 999 "tap $name clashes with a cell of the netlist"
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  incr count
}
close $channel
if {!$count} {
  utl::error FLW 1000 "the tap list $::env(FRAME_TAPS) is empty"
}
utl::info FLW 1001 "$count taps taken from the base revision"
