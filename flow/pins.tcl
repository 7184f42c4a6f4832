# ==============================================================================
# pins.tcl: signal pins placed from the level's pin file
# ==============================================================================

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set units [$block getDbUnitsPerMicron]
set path  $::env(RCFL_ROOT)/pins/$::env(DESIGN_NAME).pins

set channel [open $path]
set lines [split [read $channel] "\n"]
close $channel

# Signal pins, one shape each, at the file's rectangle. Supply pins are drawn
# by the power grid and only checked against the file. A pin is LOCKED,
# because the database refuses FIXED for a pin; the DEF writes it as FIXED.
set placed 0
foreach line $lines {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  if {[llength $line] != 9} {
    utl::error FLW 1101 "$path: unparsed line '$line'"
  }
  lassign $line name use direction side layer_name x_low y_low x_high y_high
  if {$use ne "signal"} continue

  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 1102 "$path: $name is not a port of $::env(DESIGN_NAME)"
  }
  if {[string tolower [$bterm getIoType]] ne $direction} {
    utl::error FLW 1103 "$path: $name is [string tolower [$bterm getIoType]] in the netlist, $direction in the file"
  }
  if {[llength [$bterm getBPins]]} {
    utl::error FLW 1104 "$path: $name has a pin already"
  }
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} {
    utl::error FLW 1105 "$path: no layer $layer_name"
  }

  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $layer \
    [expr {round($x_low * $units)}] [expr {round($y_low * $units)}] \
    [expr {round($x_high * $units)}] [expr {round($y_high * $units)}]
  $pin setPlacementStatus LOCKED
  incr placed
}

# Every signal port of the netlist needs its pin.
set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![llength [$bterm getBPins]]} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing]} {
  utl::error FLW 1106 "[llength $missing] ports have no pin in $path: [lrange $missing 0 9]"
}
utl::info FLW 1107 "$placed pins placed from $path"
