# ==============================================================================
# top_util.tcl: top-level outline derived from the partition sizes
# ==============================================================================

# Partitions stand on 0.432 um in x, where sites (0.054) meet the M5 pin tracks
# (0.048), and on 2.16 um in y, where rows (0.27) meet the M4 pin tracks.
set ::partition_grid_x 0.432
set ::partition_grid_y 2.16
set ::site_width       0.054
set ::row_height       0.27

proc um {dbu} {
  expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc snap_up {value grid} {
  expr {round(ceil($value / $grid - 1e-6) * $grid * 1000.0) / 1000.0}
}

proc snap_down {value grid} {
  expr {round(floor($value / $grid + 1e-6) * $grid * 1000.0) / 1000.0}
}

proc insts_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 951 "no view of $master_name"
  }
  list [um [$master getWidth]] [um [$master getHeight]]
}

# Outline, from south to north: south strip, free-list partition, middle
# channel, the row of count-bank partitions, north strip. The west strip lies
# beside both rows. The free-list partition ends flush with the count-bank row
# in the east, where no sliver of rows may be left, and lane s then stays
# within a few um under count bank s.
proc top_plan {} {
  set margin [expr {$::env(TOP_CORE_MARGIN)}]
  set halo   [expr {$::env(MACRO_ROWS_HALO_X)}]
  lassign [master_size rcfl_cbank] bank_width bank_height
  lassign [master_size rcfl_flist] list_width list_height
  set banks [llength [insts_of rcfl_cbank]]

  # Count-bank row
  set bank_x [list [snap_up [expr {$margin + $::env(TOP_WEST_STRIP)}] $::partition_grid_x]]
  for {set bank 1} {$bank < $banks} {incr bank} {
    set previous [lindex $bank_x end]
    lappend bank_x [snap_up [expr {$previous + $bank_width + $::env(TOP_BANK_CHANNEL)}] $::partition_grid_x]
  }
  set row_west  [lindex $bank_x 0]
  set row_east  [expr {[lindex $bank_x end] + $bank_width}]
  set list_x    [expr {max($row_west, [snap_down [expr {$row_east - $list_width}] $::partition_grid_x])}]
  set row_east  [expr {max($row_east, $list_x + $list_width)}]

  # Heights
  set list_y [snap_up [expr {$margin + $::env(TOP_SOUTH_STRIP)}] $::partition_grid_y]
  set bank_y [snap_up [expr {$list_y + $list_height + $::env(TOP_MIDDLE_CHANNEL)}] $::partition_grid_y]

  # Core on whole sites and rows. The east edge is one halo past the row, so
  # that no rows stand east of the partitions.
  set core_east  [expr {$margin + [snap_up [expr {$row_east + $halo - $margin}] $::site_width]}]
  set core_north [expr {$margin + [snap_up [expr {$bank_y + $bank_height + $::env(TOP_NORTH_STRIP) - $margin}] $::row_height]}]

  set die_east  [expr {$core_east + $margin}]
  set die_north [expr {$core_north + $margin}]
  dict create \
    die        [lmap value [list 0 0 $die_east $die_north] {format %.3f $value}] \
    core       [lmap value [list $margin $margin $core_east $core_north] {format %.3f $value}] \
    bank_x     $bank_x \
    bank_y     $bank_y \
    bank_size  [list $bank_width $bank_height] \
    list_x     $list_x \
    list_y     $list_y \
    list_size  [list $list_width $list_height]
}
