# ==============================================================================
# top_before_cts.tcl: clock wire values and partition clock drivers
# ==============================================================================

source $::env(RCFL_FLOW)/top_util.tcl

# Clock nets route on M5 to M7, so the tree is built for M5's resistance
# rather than the platform's average clock wire.
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------------------
# Partition clock drivers
# ------------------------------------------------------------------------------

# Every partition takes its clock on the edge that faces the middle channel.
# Each clock pin gets a driver of its own in the channel, one row clear of the
# partition's halo, so that the tree reaches the five pins along the channel.
# The tree builder then counts each partition's insertion delay, from its
# timing view, behind the driver, and clocks the partition that much earlier
# than the top's own registers.
set block  [ord::get_db_block]
set driver BUFx8_ASAP7_75t_L
set master [[ord::get_db] findMaster $driver]
set clear  [expr {$::env(TOP_PARTITION_HALO) + $::row_height}]

foreach inst [concat [insts_of rcfl_flist] [insts_of rcfl_cbank]] {
  set pin     [$inst findITerm clk]
  set box     [$pin getBBox]
  set outline [$inst getBBox]
  set x [expr {[um [expr {([$box xMin] + [$box xMax]) / 2}]] - [um [$master getWidth]] / 2}]
  if {[$box yMin] == [$outline yMin]} {
    set y [expr {[um [$outline yMin]] - $clear - [um [$master getHeight]]}]
  } elseif {[$box yMax] == [$outline yMax]} {
    set y [expr {[um [$outline yMax]] + $clear}]
  } else {
    utl::error FLW 981 "the clock pin of [$inst getName] is not on its north or south edge"
  }
  set name [regsub -all {[^A-Za-z0-9]+} [$inst getName] _]
  set buffer [insert_buffer -buffer_cell $driver -load_pins [get_pins [$inst getName]/clk] \
    -location [list $x $y] -buffer_name clkbuf_$name -net_name clknet_$name]
  set_dont_touch $buffer
  utl::info FLW 982 [format "%s clocked by %s at (%.1f, %.1f)" [$inst getName] [get_full_name $buffer] $x $y]
}

# ------------------------------------------------------------------------------
# Channels closed to the tree
# ------------------------------------------------------------------------------

# A tree cell in a channel between count banks drives its branches along a
# channel full of the partitions' side pins, or up over a partition on M7.
# One such net of the final top took 250 um of wire for 73 um of distance and
# 71 ps at the slow corner, and put the north strip's registers 90 ps after
# the others. The channels are therefore closed to placement while the tree
# is built, so that its cells stand in the strips and the middle channel, and
# open again for repair afterwards (top_after_cts.tcl).
set banks [insts_of rcfl_cbank]
for {set bank 1} {$bank < [llength $banks]} {incr bank} {
  set west [[[lindex $banks [expr {$bank - 1}]] getBBox] xMax]
  set east [[[lindex $banks $bank] getBBox] xMin]
  set box  [[lindex $banks $bank] getBBox]
  odb::dbBlockage_create $block $west [$box yMin] $east [$box yMax]
}
