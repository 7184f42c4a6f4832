# ==============================================================================
# frame_macros.tcl: macros where the frame placed them
# ==============================================================================

# The frame places every macro, and the macro placer then leaves them. Each
# must be fixed, inside the core and apart from the others.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set units [$block getDbUnitsPerMicron]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ne "FIRM"} {
    utl::error FLW 994 "[$inst getName] is [$inst getPlacementStatus], not placed by the frame"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 995 "[$inst getName] lies outside the core"
  }
  puts [format "%-50s %-4s %9.3f %9.3f" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}]]
}
foreach first $macros {
  foreach second $macros {
    if {$first eq $second} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      utl::error FLW 996 "[$first getName] overlaps [$second getName]"
    }
  }
}
if {![llength $macros]} {
  utl::error FLW 997 "the frame placed no macro"
}
