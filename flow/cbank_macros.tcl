# ==============================================================================
# cbank_macros.tcl: register files in two columns, pins inward
# ==============================================================================

source $::env(RCFL_FLOW)/macro_util.tcl

set block [ord::get_db_block]
set core  [$block getCoreArea]
set banks [macros_of fakeregfile_128x64]
if {[llength $banks] != 4} {
  utl::error FLW 901 "expected 4 fakeregfile_128x64, found [llength $banks]"
}

# Banks 0 and 1 stand in the west column, 2 and 3 in the east column. The
# macros' pins lie on their west edge, so the west column is mirrored.
set west   [um [$core xMin]]
set east   [um [$core xMax]]
set south  [um [$core yMin]]
set north  [um [$core yMax]]
set width  [macro_width  [lindex $banks 0]]
set height [macro_height [lindex $banks 0]]

set upper  [snap_down [expr {$north - $height}]]
set lower  [snap_up   $south]

# The pins stand 0.144 um apart on the macros' edge, so the router meets
# them from M5 vias. The east column is moved west until its pins sit on the
# M5 tracks as the mirrored west column's do, since the router left spacing
# faults at the pins of an east column off that phase.
set units  [$block getDbUnitsPerMicron]
lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridPatternX 0] origin count step
set phase  [expr {(round(($west + $width) * $units) - $origin) % $step}]
set target [expr {round(($east - $width) * $units)}]
set shift  [expr {($target - $origin + $phase) % $step}]
set inner  [expr {double($target - $shift) / $units}]

place_macro -macro_name [[lindex $banks 0] getName] -location [list $west $upper] -orientation MY -exact
place_macro -macro_name [[lindex $banks 1] getName] -location [list $west $lower] -orientation MY -exact
place_macro -macro_name [[lindex $banks 2] getName] -location [list $inner $upper] -orientation R0 -exact
place_macro -macro_name [[lindex $banks 3] getName] -location [list $inner $lower] -orientation R0 -exact

fix_and_check $banks
