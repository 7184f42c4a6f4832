# ==============================================================================
# frame.tcl: floorplan frame from the base revision's routed database
# ==============================================================================

source $::env(RCFL_FLOW)/frame_util.tcl

read_db $::env(FRAME_BASE)
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Cells and wiring of the base netlist
# ------------------------------------------------------------------------------

# Macros and taps stay. Every other cell goes, fill and the clock tree
# included. The macros' signal pins leave their nets, because the floorplan
# reader joins pins to nets of the same name, which in the final netlist
# need not be the same signals.
# Nets kept from repair, the spares' ties among them, are freed first, since a
# cell cannot leave a net that may not be touched.
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

set taps [open $::env(FRAME_TAPS) w]
puts $taps "name\tmaster\tx\ty\torient\tstatus"
set removed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        $iterm disconnect
      }
    }
  } elseif {[frame_tap $inst]} {
    lassign [$inst getLocation] x y
    puts $taps "[$inst getName]\t[$master getName]\t$x\t$y\t[$inst getOrient]\t[$inst getPlacementStatus]"
  } else {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
  }
}
close $taps

# Nets of the ports stay, without their wires and clock rules, so that the
# pins keep their shapes. The supply nets keep their special wiring.
set wired 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  $net setDoNotTouch 0
  $net setNonDefaultRule NULL
  if {![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr wired
  }
  odb::dbNet_destroySWires $net
}
utl::info FLW 991 "$removed cells and the wires of $wired port nets removed from the base database"

# ------------------------------------------------------------------------------
# Frame
# ------------------------------------------------------------------------------

frame_write_summary $::env(FRAME_SUMMARY)
write_def $::env(FLOORPLAN_DEF).full

# The clock tree's non-default rule is no part of the floorplan, and the
# database can't drop it, so it is left out of the file.
set source [open $::env(FLOORPLAN_DEF).full]
set target [open $::env(FLOORPLAN_DEF) w]
set skip 0
while {[gets $source line] >= 0} {
  if {[string match "NONDEFAULTRULES *" $line]} {
    set skip 1
  }
  if {!$skip} {
    puts $target $line
  }
  if {[string match "END NONDEFAULTRULES*" $line]} {
    set skip 0
  }
}
close $source
close $target
file delete $::env(FLOORPLAN_DEF).full
