# ==============================================================================
# macro_util.tcl: queries and checks for macro placement
# ==============================================================================

# Macro rows meet the rows and the M4 pin tracks every 2.16 um.
set ::macro_grid 2.16

proc um {dbu} {
  expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc snap_down {value} {
  expr {floor($value / $::macro_grid + 1e-6) * $::macro_grid}
}

proc snap_up {value} {
  expr {ceil($value / $::macro_grid - 1e-6) * $::macro_grid}
}

proc snap_x {value} {
  expr {round($value / 0.001) * 0.001}
}

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $found
}

proc macro_width {inst} {
  um [[$inst getMaster] getWidth]
}

proc macro_height {inst} {
  um [[$inst getMaster] getHeight]
}

# Placed macros are fixed, must lie in the core apart from each other, and
# keep standard cells 2 um away, where the rows are cut too.
set ::macro_keepout 2.0

proc fix_and_check {insts} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set keepout [expr {round($::macro_keepout * [$block getDbUnitsPerMicron])}]
  foreach inst $insts {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
      [expr {max([$core xMin], [$box xMin] - $keepout)}] [expr {max([$core yMin], [$box yMin] - $keepout)}] \
      [expr {min([$core xMax], [$box xMax] + $keepout)}] [expr {min([$core yMax], [$box yMax] + $keepout)}]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      utl::error FLW 903 "[$inst getName] lies outside the core"
    }
    puts [format "%-50s %-4s %9.3f %9.3f" [$inst getName] [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
  }
  foreach first $insts {
    foreach second $insts {
      if {$first eq $second} continue
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        utl::error FLW 904 "[$first getName] overlaps [$second getName]"
      }
    }
  }
}
