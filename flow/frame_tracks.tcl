# ==============================================================================
# frame_tracks.tcl: routing tracks as the frame brought them
# ==============================================================================

# The base revision's tracks were aligned to the rows after they were made,
# so they are taken from the frame and not made again.
set block [ord::get_db_block]
set missing {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  if {[$block findTrackGrid $layer] eq "NULL"} {
    lappend missing [$layer getName]
  }
}
if {[llength $missing]} {
  utl::error FLW 992 "the frame has no tracks on [join $missing {, }]"
}
utl::info FLW 993 "[llength [$block getTrackGrids]] track grids taken from the frame"
