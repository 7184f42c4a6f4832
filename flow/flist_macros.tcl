# ==============================================================================
# flist_macros.tcl: spill memories in four lanes, pins inward
# ==============================================================================

source $::env(RCFL_FLOW)/macro_util.tcl

set block   [ord::get_db_block]
set core    [$block getCoreArea]
set spills  [macros_of fakeram_256x128]
set lanes   4
if {[llength $spills] != 2 * $lanes} {
  utl::error FLW 902 "expected [expr {2 * $lanes}] fakeram_256x128, found [llength $spills]"
}

# Each lane is [macro MY | stack and fence | macro R0], so neighbouring lanes
# meet at the macros' pinless backs. The macros stand in the middle of the
# core height, leaving channels above for the free channels and below for
# allocation.
set west   [um [$core xMin]]
set east   [um [$core xMax]]
set south  [um [$core yMin]]
set north  [um [$core yMax]]
set width  [macro_width  [lindex $spills 0]]
set height [macro_height [lindex $spills 0]]
set pitch  [expr {($east - $west) / $lanes}]
set bottom [snap_down [expr {($south + $north - $height) / 2}]]

for {set lane 0} {$lane < $lanes} {incr lane} {
  set lane_west [expr {$west + $lane * $pitch}]
  set lane_east [expr {$west + ($lane + 1) * $pitch}]
  set first  [lindex $spills [expr {2 * $lane}]]
  set second [lindex $spills [expr {2 * $lane + 1}]]
  place_macro -macro_name [$first getName]  -location [list [snap_x $lane_west] $bottom] -orientation MY -exact
  place_macro -macro_name [$second getName] -location [list [snap_x [expr {$lane_east - $width}]] $bottom] -orientation R0 -exact
}

fix_and_check $spills
