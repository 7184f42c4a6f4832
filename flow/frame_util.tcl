# ==============================================================================
# frame_util.tcl: floorplan objects kept from the base revision
# ==============================================================================

# Cells that the final revision keeps in the base revision's places
proc frame_tap {inst} {
  expr {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}}
}

proc frame_box {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# One line for each kept object, in database units, sorted, so that the
# frame of the base revision and the final revision's floorplan compare
# line by line. Supply wiring is summed by layer and via, since each net
# holds tens of thousands of shapes.
proc frame_summary {} {
  set block [ord::get_db_block]
  set lines {}

  lappend lines "outline die [frame_box [$block getDieArea]]"
  lappend lines "outline core [frame_box [$block getCoreArea]]"

  foreach row [$block getRows] {
    lappend lines "row [$row getName] [[$row getSite] getName] [$row getOrigin] [$row getOrient] [$row getSiteCount] [$row getSpacing]"
  }

  foreach grid [$block getTrackGrids] {
    set layer [[$grid getTechLayer] getName]
    for {set index 0} {$index < [$grid getNumGridPatternsX]} {incr index} {
      lappend lines "tracks $layer x $index [$grid getGridPatternX $index]"
    }
    for {set index 0} {$index < [$grid getNumGridPatternsY]} {incr index} {
      lappend lines "tracks $layer y $index [$grid getGridPatternY $index]"
    }
  }

  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend lines "pin [$bterm getName] [$bterm getSigType] [[$box getTechLayer] getName] [frame_box $box]"
      }
    }
  }

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend lines "macro [$inst getName] [$master getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]"
    } elseif {[frame_tap $inst]} {
      lappend lines "tap [$inst getName] [$master getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]"
    }
  }

  foreach blockage [$block getBlockages] {
    lappend lines "blockage [expr {[$blockage isSoft] ? "soft" : "hard"}] [frame_box [$blockage getBBox]]"
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    lappend lines "obstruction [[$box getTechLayer] getName] [frame_box $box]"
  }

  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set shapes {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          set key "via [expr {$via ne "NULL" ? [$via getName] : [[$box getBlockVia] getName]}]"
          dict incr shapes $key
        } else {
          set key "[[$box getTechLayer] getName] [$box getWireShapeType]"
          dict incr shapes $key
          dict incr shapes "$key area" [expr {[$box getDX] * [$box getDY]}]
        }
      }
    }
    dict for {key count} $shapes {
      lappend lines "supply [$net getName] $key $count"
    }
  }

  lsort $lines
}

proc frame_write_summary {file} {
  set channel [open $file w]
  puts $channel [join [frame_summary] "\n"]
  close $channel
}
