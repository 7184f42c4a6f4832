# ==============================================================================
# flist_pins.tcl: free-list partition pins by interface
# ==============================================================================

source $::env(RCFL_FLOW)/pin_util.tcl

set block [ord::get_db_block]
set die   [$block getDieArea]
set lanes 4

# Lane spans from the macros, which stand in pairs west to east
set spills {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend spills [list [um [[$inst getBBox] xMin]] $inst]
  }
}
set spills [lmap pair [lsort -real -index 0 $spills] {lindex $pair 1}]
set lane_spans {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set first  [[lindex $spills [expr {2 * $lane}]] getBBox]
  set second [[lindex $spills [expr {2 * $lane + 1}]] getBBox]
  lappend lane_spans [span [um [$first xMin]] [um [$second xMax]]]
}
set macro_bottom [um [[[lindex $spills 0] getBBox] yMin]]
set middle       [um [expr {([$die xMin] + [$die xMax]) / 2}]]
set centre_span  [span [expr {$middle - 30.0}] [expr {$middle + 30.0}]]

set constrained {}

# Free channels and credits of lane s (north, under count-bank partition s)
for {set lane 0} {$lane < $lanes} {incr lane} {
  set pins [concat \
    [bus_slice free_valid 2 $lane] [bus_slice free_lid 24 $lane] \
    [bus_slice free_pool 6 $lane] [bus_slice free_credit 2 $lane]]
  set_io_pin_constraint -region top:[lindex $lane_spans $lane] -pin_names $pins
  lappend constrained {*}$pins
}

# Issue and completion pulses and the clock (north, middle)
set pins [port_names {issue[*] cmp[*] clk}]
set_io_pin_constraint -region top:$centre_span -pin_names $pins
lappend constrained {*}$pins

# Allocation port s and releases of lane s (south, under lane s)
for {set lane 0} {$lane < $lanes} {incr lane} {
  set pins [concat \
    [bus_slice alloc_req 1 $lane] [bus_slice alloc_rsp_valid 1 $lane] \
    [bus_slice alloc_rsp_id 14 $lane] \
    [bus_slice rel_valid 2 $lane] [bus_slice rel_pool 6 $lane]]
  set_io_pin_constraint -region bottom:[lindex $lane_spans $lane] -pin_names $pins
  lappend constrained {*}$pins
}

# Reset and status (south)
set pins [port_names {rst par_invert fence_full[*] err_parity[*] init_done}]
set_io_pin_constraint -region bottom:* -pin_names $pins
lappend constrained {*}$pins

# Scan (west in, east out), below the macros
set below_macros [span [expr {[um [$die yMin]] + 1.0}] [expr {$macro_bottom - 2.0}]]
set pins [port_names {scan_en scan_in[*]}]
set_io_pin_constraint -region left:$below_macros -pin_names $pins
lappend constrained {*}$pins
set pins [port_names {scan_out[*]}]
set_io_pin_constraint -region right:$below_macros -pin_names $pins
lappend constrained {*}$pins

check_all_constrained $constrained
