# ==============================================================================
# cbank_pins.tcl: count-bank partition pins by interface
# ==============================================================================

source $::env(RCFL_FLOW)/pin_util.tcl

set block [ord::get_db_block]
set die   [$block getDieArea]
set halo  2.0

# Edge spans clear of the macro columns
set inner_west [expr {-1e9}]
set inner_east [expr {1e9}]
set gap_south  [expr {-1e9}]
set gap_north  [expr {1e9}]
set middle     [expr {([$die xMin] + [$die xMax]) / 2}]
set centre     [um [expr {([$die yMin] + [$die yMax]) / 2}]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  set box [$inst getBBox]
  if {[$box xMax] < $middle} {
    set inner_west [expr {max($inner_west, [um [$box xMax]] + $halo)}]
  } else {
    set inner_east [expr {min($inner_east, [um [$box xMin]] - $halo)}]
  }
  if {[um [$box yMax]] < $centre} {
    set gap_south [expr {max($gap_south, [um [$box yMax]] + $halo)}]
  } else {
    set gap_north [expr {min($gap_north, [um [$box yMin]] - $halo)}]
  }
}
set between_columns [span $inner_west $inner_east]
set between_rows    [span $gap_south $gap_north]

# Request lanes (north), one group a lane in lane order
set lanes 12
set constrained {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set pins [concat \
    [bus_slice req_valid 1 $lane] [bus_slice req_set 1 $lane] \
    [bus_slice req_value 7 $lane] [bus_slice req_pool 3 $lane] \
    [bus_slice req_lid 12 $lane]]
  set_io_pin_constraint -region top:$between_columns -pin_names $pins
  set_io_pin_constraint -group -order -pin_names $pins
  lappend constrained {*}$pins
}

# Credits (north)
set pins [port_names {credit[*]}]
set_io_pin_constraint -region top:$between_columns -pin_names $pins
lappend constrained {*}$pins

# Free channels, clock, reset and status (south)
set pins [port_names {free_valid[*] free_lid[*] free_pool[*] free_credit[*] clk rst par_invert err_* init_done}]
set_io_pin_constraint -region bottom:$between_columns -pin_names $pins
lappend constrained {*}$pins

# Scan (west in, east out)
set pins [port_names {scan_en scan_in[*]}]
set_io_pin_constraint -region left:$between_rows -pin_names $pins
lappend constrained {*}$pins
set pins [port_names {scan_out[*]}]
set_io_pin_constraint -region right:$between_rows -pin_names $pins
lappend constrained {*}$pins

check_all_constrained $constrained
