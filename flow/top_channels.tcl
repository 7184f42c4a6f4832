# ==============================================================================
# top_channels.tcl: channels between count banks kept for wiring
# ==============================================================================

source $::env(RCFL_FLOW)/top_util.tcl

# The channels carry the partitions' side pins and the wires between the
# strips. Soft blockages keep the placer's logic out of them and leave room for
# repair buffers. The units are not held to their strips by regions, because
# the placer closes a region to every cell outside its group, port and repair
# buffers included.
set block [ord::get_db_block]
set banks [insts_of rcfl_cbank]
for {set bank 1} {$bank < [llength $banks]} {incr bank} {
  set west  [[[lindex $banks [expr {$bank - 1}]] getBBox] xMax]
  set east  [[[lindex $banks $bank] getBBox] xMin]
  set box   [[lindex $banks $bank] getBBox]
  set blockage [odb::dbBlockage_create $block $west [$box yMin] $east [$box yMax]]
  $blockage setSoft
}
