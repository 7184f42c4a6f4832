# ==============================================================================
# spare_find.tcl: nearest unused spare cell of a type
# ==============================================================================

# For an ECO session with the routed database loaded. A spare is unused while
# its output pin is on no net. Returns the instance name, or an empty string
# when no spare of the type is left.
#   nearest_spare nand2 35.2 60.0
proc nearest_spare {type x y} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set x [expr {round($x * $units)}]
  set y [expr {round($y * $units)}]

  set best     ""
  set distance inf
  foreach inst [$block getInsts] {
    if {![regexp "^spare_\[a-z0-9\]+_${type}_\[0-9\]+\$" [$inst getName]]} continue
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
        set used 1
      }
    }
    if {$used} continue
    set box  [$inst getBBox]
    set here [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$here < $distance} {
      set best     [$inst getName]
      set distance $here
    }
  }
  return $best
}
