# ==============================================================================
# spare_util.tcl: spare cell mix, groups and their places
# ==============================================================================

# ------------------------------------------------------------------------------
# Mix of one group
# ------------------------------------------------------------------------------

# Type, master, count and the tie of its inputs. The kit has no two-input mux,
# so the mux is AO22x1 with one of the group's inverters on the select.
set ::spare_mix {
  invx1 INVx1_ASAP7_75t_R    2 low
  invx2 INVx2_ASAP7_75t_R    2 low
  nand2 NAND2xp5_ASAP7_75t_R 2 high
  nor2  NOR2xp33_ASAP7_75t_R 2 low
  ao21  AO21x1_ASAP7_75t_R   1 high
  oa21  OA21x2_ASAP7_75t_R   1 low
  mux2  AO22x1_ASAP7_75t_R   2 high
  xor2  XOR2xp5_ASAP7_75t_R  1 low
  bufx2 BUFx2_ASAP7_75t_R    1 low
  bufx4 BUFx4_ASAP7_75t_R    1 low
  dff   DFFHQNx1_ASAP7_75t_R 2 low
}

# ------------------------------------------------------------------------------
# Groups by level
# ------------------------------------------------------------------------------

# Grid columns and rows over the core, then groups near the logic that a late
# fix most likely touches: group prefix, count, and a pattern of register names.
set ::spare_levels {
  rcfl_cbank {
    grid {3 4}
    near {
      loop0 2 {^g_bank\[0\]\.u_bank\.(read_word|prior_word|last_word|p7_)}
      loop1 2 {^g_bank\[1\]\.u_bank\.(read_word|prior_word|last_word|p7_)}
      loop2 2 {^g_bank\[2\]\.u_bank\.(read_word|prior_word|last_word|p7_)}
      loop3 2 {^g_bank\[3\]\.u_bank\.(read_word|prior_word|last_word|p7_)}
    }
  }
  rcfl_flist {
    grid {12 2}
    near {
      fence0 2 {^g_lane\[0\]\.u_fence\.}
      fence1 2 {^g_lane\[1\]\.u_fence\.}
      fence2 2 {^g_lane\[2\]\.u_fence\.}
      fence3 2 {^g_lane\[3\]\.u_fence\.}
      epoch  1 {^u_epoch\.}
      alloc  2 {^u_alloc\.}
    }
  }
  rcfl_top {
    grid {6 4}
    near {
      dispatch 4 {^u_dispatch\.}
      merge    1 {^u_merge\.}
      alloc    2 {^g_alloc_port\[}
      pool     2 {^u_pool\.}
    }
  }
}

# Keep-out around macros and partitions, in um
set ::spare_clearance 3.0

proc spare_level {} {
  set name [[ord::get_db_block] getName]
  if {![dict exists $::spare_levels $name]} {
    utl::error FLW 1011 "no spare cell groups are planned for $name"
  }
  return [dict get $::spare_levels $name]
}

proc spare_plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

# Boxes of macros and partitions, grown by the clearance
proc spare_blocked_boxes {} {
  set block [ord::get_db_block]
  set clear [expr {round($::spare_clearance * [$block getDbUnitsPerMicron])}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $clear}] [expr {[$box yMin] - $clear}] \
                        [expr {[$box xMax] + $clear}] [expr {[$box yMax] + $clear}]]
  }
  return $boxes
}

proc spare_inside {x y box} {
  lassign $box x0 y0 x1 y1
  expr {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1}
}

# A point inside a keep-out moves to the nearest of its edges. It is dropped
# when that edge lies outside the core or in another keep-out.
proc spare_clear_point {x y} {
  set core  [[ord::get_db_block] getCoreArea]
  set boxes [spare_blocked_boxes]
  foreach box $boxes {
    if {![spare_inside $x $y $box]} continue
    lassign $box x0 y0 x1 y1
    set moves [lsort -integer -index 0 [list \
      [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
      [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]]
    set moved {}
    foreach move $moves {
      lassign $move -> mx my
      if {$mx < [$core xMin] || $mx > [$core xMax] || $my < [$core yMin] || $my > [$core yMax]} continue
      set free 1
      foreach other $boxes {
        if {[spare_inside $mx $my $other]} {
          set free 0
        }
      }
      if {$free} {
        set moved [list $mx $my]
        break
      }
    }
    return $moved
  }
  return [list $x $y]
}

# ------------------------------------------------------------------------------
# Plan: every group with its place
# ------------------------------------------------------------------------------

# Each entry is a group name and its point in database units. Points of the
# groups near logic come from the placed registers, so they mean something
# only after global placement. Groups are planned the same way at the
# floorplan and after placement, since both read the same netlist and macros.
proc spare_plan {} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set level [spare_level]
  set plan  {}

  # Even grid
  lassign [dict get $level grid] columns rows
  set pitch_x [expr {([$core xMax] - [$core xMin]) / double($columns)}]
  set pitch_y [expr {([$core yMax] - [$core yMin]) / double($rows)}]
  set spacing [expr {min($pitch_x, $pitch_y) / 2}]
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {round([$core xMin] + ($column + 0.5) * $pitch_x)}]
      set y [expr {round([$core yMin] + ($row + 0.5) * $pitch_y)}]
      set point [spare_clear_point $x $y]
      if {![llength $point]} continue

      # Points pushed out of a keep-out can meet in one channel. Each
      # keeps half a pitch to the groups before it.
      set near 0
      foreach planned $plan {
        if {abs([lindex $planned 1] - [lindex $point 0]) + abs([lindex $planned 2] - [lindex $point 1]) < $spacing} {
          set near 1
        }
      }
      if {!$near} {
        lappend plan [list r${row}c${column} {*}$point]
      }
    }
  }

  # Near logic: the matching registers are cut into equal slices along the
  # longer side of their spread, and each slice gets a group at its centre.
  set names {}
  foreach inst [$block getInsts] {
    lappend names [list [spare_plain_name $inst] $inst]
  }
  foreach {prefix count pattern} [dict get $level near] {
    set points {}
    foreach entry $names {
      if {[regexp $pattern [lindex $entry 0]]} {
        set box [[lindex $entry 1] getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    if {![llength $points]} {
      utl::info FLW 1012 "no registers match $pattern, so the $prefix groups are left out"
      continue
    }
    set xs [lsort -integer [lmap point $points {lindex $point 0}]]
    set ys [lsort -integer [lmap point $points {lindex $point 1}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set points [lsort -integer -index $axis $points]
    set total [llength $points]
    for {set slice 0} {$slice < $count} {incr slice} {
      set part [lrange $points [expr {$slice * $total / $count}] [expr {($slice + 1) * $total / $count - 1}]]
      if {![llength $part]} {
        set part $points
      }
      set x [expr {round([tcl::mathop::+ {*}[lmap point $part {lindex $point 0}]] / double([llength $part]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap point $part {lindex $point 1}]] / double([llength $part]))}]
      set point [spare_clear_point $x $y]
      if {![llength $point]} {
        set point [list $x $y]
      }
      lappend plan [list $prefix[format %c [expr {97 + $slice}]] {*}$point]
    }
  }
  return $plan
}

# Cells of a group in creation order: name, type and master
proc spare_group_cells {group} {
  set cells [list [list spare_${group}_tielo tielo TIELOx1_ASAP7_75t_R] \
                  [list spare_${group}_tiehi tiehi TIEHIx1_ASAP7_75t_R]]
  foreach {type master count tie} $::spare_mix {
    for {set index 0} {$index < $count} {incr index} {
      lappend cells [list spare_${group}_${type}_$index $type $master]
    }
  }
  return $cells
}
