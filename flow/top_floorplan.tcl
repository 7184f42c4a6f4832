# ==============================================================================
# top_floorplan.tcl: M7 tracks kept for the chip, checks and views
# ==============================================================================

# The chip runs its slice-to-slice buses on every third M7 track across the
# whole outline, starting with the first track from the west. Each of those
# tracks is blocked over the full die height at wire width, so top-level wires
# and supply straps use only the two tracks between. The blockages are drawn
# after the power grid, whose channel repair fails beside them, and the grid's
# M7 straps are then checked against them.
set block  [ord::get_db_block]
set die    [$block getDieArea]
set layer  [[[ord::get_db] getTech] findLayer M7]
set tracks [[$block findTrackGrid $layer] getGridX]
set half   [expr {[$layer getWidth] / 2}]

set index 0
foreach x [lsort -integer $tracks] {
  if {$index % 3 == 0} {
    odb::dbObstruction_create $block $layer [expr {$x - $half}] [$die yMin] [expr {$x + $half}] [$die yMax]
  }
  incr index
}
utl::info FLW 959 "[expr {($index + 2) / 3}] of $index M7 tracks kept for the chip"

set overlaps 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer} continue
      foreach obstruction [$block getObstructions] {
        set keep [$obstruction getBBox]
        if {[$box xMin] - [$layer getSpacing] < [$keep xMax] && [$keep xMin] < [$box xMax] + [$layer getSpacing]} {
          incr overlaps
        }
      }
    }
  }
}
if {$overlaps} {
  utl::error FLW 962 "$overlaps M7 supply straps stand on or beside a kept track"
}

source $::env(RCFL_FLOW)/after_floorplan.tcl
