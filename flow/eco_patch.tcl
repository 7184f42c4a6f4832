# ==============================================================================
# eco_patch.tcl: functional patch mapped onto spare cells
# ==============================================================================

source $::env(RCFL_FLOW)/spare_find.tcl

set ::eco_block [ord::get_db_block]
set ::eco_units [$::eco_block getDbUnitsPerMicron]
set ::eco_cells {}
set ::eco_used  {}
set ::eco_nets  {}
set ::eco_released {}

# Pin pins of every spare type, output last
set ::eco_pins {
  invx1 {A Y}          invx2 {A Y}
  nand2 {A B Y}        nor2  {A B Y}
  ao21  {A1 A2 B Y}    oa21  {A1 A2 B Y}
  mux2  {A1 A2 B1 B2 Y}
  xor2  {A B Y}
  bufx2 {A Y}          bufx4 {A Y}
  dff   {CLK D QN}
}

proc eco_inst {name} {
  set inst [$::eco_block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 1101 "ECO: no instance $name in the start database"
  }
  return $inst
}

proc eco_iterm {name pin} {
  set iterm [[eco_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 1102 "ECO: $name has no pin $pin"
  }
  return $iterm
}

proc eco_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A patch cell: a label, a spare type, its inputs and the load pins that it
# takes over. An input is {pin INSTANCE PIN} (the net on that pin now),
# {cell LABEL} (another patch cell's output) or {clock} (the nearest leaf of
# the core clock).
proc eco_cell {label type inputs {loads {}}} {
  lappend ::eco_cells [list $label $type $inputs $loads]
}

proc eco_output_net {label} {
  if {![dict exists $::eco_nets $label]} {
    set net [odb::dbNet_create $::eco_block "eco_$label"]
    if {$net eq "NULL"} {
      utl::error FLW 1103 "ECO: net eco_$label exists already"
    }
    dict set ::eco_nets $label $net
  }
  dict get $::eco_nets $label
}

# Nearest leaf net of the core clock, by the place of its driving buffer
proc eco_clock_leaf {x y} {
  set best     NULL
  set distance inf
  foreach net [$::eco_block getNets] {
    if {![string match clknet_leaf_*_clk [$net getName]]} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [eco_center [$iterm getInst]] cx cy
        set here [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$here < $distance} {
          set best     $net
          set distance $here
        }
      }
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 1104 "ECO: no leaf net of the core clock"
  }
  return $best
}

proc eco_apply {} {
  # Resolve every input before any load moves, so that an input taken from
  # a load pin gets the net that the pin has now.
  set resolved {}
  foreach cell $::eco_cells {
    lassign $cell label type inputs loads
    set sources {}
    foreach {pin source} $inputs {
      switch -- [lindex $source 0] {
        pin {
          set net [[eco_iterm [lindex $source 1] [lindex $source 2]] getNet]
          if {$net eq "NULL"} {
            utl::error FLW 1105 "ECO: [lindex $source 1]/[lindex $source 2] is on no net"
          }
          lappend sources $pin [list net $net [$net getName]]
        }
        cell  { lappend sources $pin [list cell [lindex $source 1]] }
        clock { lappend sources $pin [list clock] }
        default { utl::error FLW 1106 "ECO: unknown input $source of $label" }
      }
    }
    lappend resolved [list $label $type $sources $loads]
  }

  # Place by the instances that each cell joins, then take the nearest spare
  foreach cell $resolved {
    lassign $cell label type sources loads
    set xs {}
    set ys {}
    foreach {pin source} $sources {
      if {[lindex $source 0] ne "net"} continue
      foreach iterm [[lindex $source 1] getITerms] {
        if {[$iterm isOutputSignal]} {
          lassign [eco_center [$iterm getInst]] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    foreach {name pin} $loads {
      lassign [eco_center [eco_inst $name]] x y
      lappend xs $x
      lappend ys $y
    }
    # Other patch cells count only for a cell that joins no existing logic
    foreach {pin source} $sources {
      if {[llength $xs] > 0} break
      if {[lindex $source 0] eq "cell" && [dict exists $::eco_used [lindex $source 1]]} {
        lassign [eco_center [eco_inst [dict get $::eco_used [lindex $source 1]]]] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] == 0} {
      utl::error FLW 1107 "ECO: $label joins nothing placed"
    }
    set x [expr {([tcl::mathop::+ {*}$xs] / double([llength $xs])) / $::eco_units}]
    set y [expr {([tcl::mathop::+ {*}$ys] / double([llength $ys])) / $::eco_units}]
    set spare [nearest_spare $type $x $y]
    if {$spare eq ""} {
      utl::error FLW 1108 "ECO: no $type spare left for $label"
    }
    # Claim it at once, so that the next cell of the type takes another
    [eco_inst $spare] setDoNotTouch 0
    [[eco_inst $spare] findITerm [lindex [dict get $::eco_pins $type] end]] connect [eco_output_net $label]
    dict set ::eco_used $label $spare
    lassign [eco_center [eco_inst $spare]] sx sy
    utl::info FLW 1109 [format "ECO: %-6s %-6s -> %s at (%.2f, %.2f), %.1f um from the logic it joins" \
      $label $type $spare [expr {$sx / double($::eco_units)}] [expr {$sy / double($::eco_units)}] \
      [expr {(abs($sx / double($::eco_units) - $x) + abs($sy / double($::eco_units) - $y))}]]
  }

  # Connect inputs, then move the loads
  foreach cell $resolved {
    lassign $cell label type sources loads
    set inst [eco_inst [dict get $::eco_used $label]]
    $inst setDoNotTouch 0
    foreach {pin source} $sources {
      set iterm [$inst findITerm $pin]
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        lappend ::eco_released [$old getName]
        set kept [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $kept
      }
      switch -- [lindex $source 0] {
        net   { set net [lindex $source 1] }
        cell  { set net [eco_output_net [lindex $source 1]] }
        clock {
          lassign [eco_center $inst] x y
          set net [eco_clock_leaf $x $y]
          utl::info FLW 1110 "ECO: clock of $label from [$net getName]"
        }
      }
      $iterm connect $net
    }
    foreach {name pin} $loads {
      set iterm [eco_iterm $name $pin]
      utl::info FLW 1111 "ECO: $name/$pin from [[$iterm getNet] getName] to eco_$label"
      $iterm disconnect
      $iterm connect [eco_output_net $label]
    }
    $inst setDoNotTouch 1
  }
}

# Nets whose pins changed: the patch's own nets, the nets that gained a
# patch input or lost a moved load, and the tie nets that the spares left
proc eco_touched_nets {} {
  set names $::eco_released
  foreach cell $::eco_cells {
    lassign $cell label type inputs loads
    set inst [eco_inst [dict get $::eco_used $label]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        lappend names [$net getName]
      }
    }
  }
  return [lsort -unique $names]
}
