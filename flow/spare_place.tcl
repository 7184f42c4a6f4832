# ==============================================================================
# spare_place.tcl: spare groups moved to their places
# ==============================================================================

source $::env(RCFL_FLOW)/spare_util.tcl

set block [ord::get_db_block]
set core  [$block getCoreArea]
set site  [[lindex [$block getRows] 0] getSite]
set site_width  [$site getWidth]
set site_height [$site getHeight]

# ------------------------------------------------------------------------------
# Groups onto their points
# ------------------------------------------------------------------------------

# A group stands in two rows centred on its point, so that it is about as wide
# as it is tall. Detailed placement then makes it legal, with the cells it
# lands on.
set moved 0
set record [open $::env(REPORTS_DIR)/spare_groups.tsv w]
puts $record "group\tx_um\ty_um\tcells"
foreach entry [spare_plan] {
  lassign $entry group x y
  set insts {}
  set width 0
  foreach cell [spare_group_cells $group] {
    set inst [$block findInst [lindex $cell 0]]
    if {$inst eq "NULL"} {
      utl::error FLW 1015 "spare cell [lindex $cell 0] was not created at the floorplan"
    }
    lappend insts $inst
    incr width [[$inst getMaster] getWidth]
  }
  set line_width [expr {($width + 1) / 2}]

  set left   [expr {$x - $line_width / 2}]
  set bottom [expr {$y - $site_height}]
  set left   [expr {min(max($left, [$core xMin]), [$core xMax] - $line_width - $site_width * 8)}]
  set bottom [expr {min(max($bottom, [$core yMin]), [$core yMax] - 2 * $site_height)}]
  set left   [expr {[$core xMin] + ($left - [$core xMin]) / $site_width * $site_width}]
  set bottom [expr {[$core yMin] + ($bottom - [$core yMin]) / $site_height * $site_height}]

  set cursor $left
  set line   0
  foreach inst $insts {
    if {$line == 0 && $cursor - $left >= $line_width} {
      set cursor $left
      set line   1
    }
    $inst setLocation $cursor [expr {$bottom + $line * $site_height}]
    $inst setPlacementStatus PLACED
    incr cursor [[$inst getMaster] getWidth]
    incr moved
  }
  set units [$block getDbUnitsPerMicron]
  puts $record [format "%s\t%.2f\t%.2f\t%d" $group [expr {$x / double($units)}] [expr {$y / double($units)}] [llength $insts]]
}
close $record
utl::info FLW 1016 "$moved spare cells moved to their groups' places"
