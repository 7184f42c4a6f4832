# ==============================================================================
# frame_check.tcl: floorplan against the base revision's frame
# ==============================================================================

source $::env(RCFL_FLOW)/frame_util.tcl

# Outline, rows, tracks, pins, macros, taps, blockages, obstructions and
# supply wiring must be those of the base revision's routed database.
set channel [open $::env(FRAME_SUMMARY)]
set expected [split [string trim [read $channel]] "\n"]
close $channel
set found [frame_summary]

# Lines are counted, since a line may stand more than once.
set balance [dict create]
foreach line $expected {
  dict incr balance $line
}
foreach line $found {
  dict incr balance $line -1
}
set lost {}
set extra {}
dict for {line count} $balance {
  if {$count > 0} {
    lappend lost $line
  } elseif {$count < 0} {
    lappend extra $line
  }
}

if {[llength $lost] || [llength $extra]} {
  foreach line [lrange $lost 0 9] {
    puts "frame only: $line"
  }
  foreach line [lrange $extra 0 9] {
    puts "floorplan only: $line"
  }
  utl::error FLW 1004 "the floorplan differs from the frame in [llength $lost] and [llength $extra] lines"
}
utl::info FLW 1005 "the floorplan keeps all [llength $expected] lines of the frame"

# With the pins already placed, the tie repair put its tie cells beside the
# pins, off the rows and the rails. They are left unplaced for global
# placement, as in the base revision, whose pins were placed later.
set unplaced 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus NONE
    incr unplaced
  }
}
utl::info FLW 1006 "$unplaced cells placed by the floorplan's repairs left to global placement"

source $::env(RCFL_FLOW)/after_floorplan.tcl
