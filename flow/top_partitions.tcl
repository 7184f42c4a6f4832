# ==============================================================================
# top_partitions.tcl: count-bank row over the free-list partition
# ==============================================================================

source $::env(RCFL_FLOW)/top_util.tcl

set block [ord::get_db_block]
set plan  [top_plan]
set banks [insts_of rcfl_cbank]
set lists [insts_of rcfl_flist]
if {[llength $lists] != 1} {
  utl::error FLW 954 "expected one rcfl_flist, found [llength $lists]"
}

# Count bank s at position s from the west, all unmirrored, so that their pins
# stay on the top's M4 and M5 tracks.
foreach inst $banks x [dict get $plan bank_x] {
  place_macro -macro_name [$inst getName] -location [list $x [dict get $plan bank_y]] -orientation R0 -exact
}
place_macro -macro_name [[lindex $lists 0] getName] \
  -location [list [dict get $plan list_x] [dict get $plan list_y]] -orientation R0 -exact

# Partitions are fixed, inside the core and apart. The halo round each one is
# cut from the rows by the tap step.
set partitions [concat $banks $lists]
set core [$block getCoreArea]
foreach inst $partitions {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 955 "[$inst getName] lies outside the core"
  }
  puts [format "%-24s %-4s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [$inst getOrient] \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
foreach first $partitions {
  foreach second $partitions {
    if {$first eq $second} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      utl::error FLW 956 "[$first getName] overlaps [$second getName]"
    }
  }
}

# Channels between count banks
for {set bank 1} {$bank < [llength $banks]} {incr bank} {
  set west [[[lindex $banks [expr {$bank - 1}]] getBBox] xMax]
  set east [[[lindex $banks $bank] getBBox] xMin]
  set width [um [expr {$east - $west}]]
  if {$width > 12.0} {
    utl::error FLW 957 "channel of $width um west of [[lindex $banks $bank] getName]"
  }
  utl::info FLW 958 [format "channel %d: %.3f um" $bank $width]
}
