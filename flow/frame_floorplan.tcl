# ==============================================================================
# frame_floorplan.tcl: supply nets and pins ready for the frame
# ==============================================================================

source $::env(RCFL_FLOW)/before_floorplan.tcl

# The frame's reader brings the supply wiring and pins only to nets and ports
# that already exist, and the netlist has neither.
set block [ord::get_db_block]
foreach {name type} {VDD POWER VSS GROUND} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  $net setSpecial
  $net setSigType $type
  if {[$block findBTerm $name] eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setSigType $type
    $bterm setIoType INOUT
  }
}
