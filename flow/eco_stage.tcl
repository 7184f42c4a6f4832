# ==============================================================================
# eco_stage.tcl: metal-only change of a routed top on its spare cells
# ==============================================================================

source $::env(RCFL_ROOT)/tools/route_hooks.tcl

read_db $::env(ECO_START)
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]

# Routing layers of the flow, for the incremental global route
set_routing_layers -signal M2-M7 -clock M5-M7
global_route -start_incremental

# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------

source $::env(RCFL_FLOW)/eco_patch.tcl
source $::env(ECO_PATCH)
eco_apply

# The spares used, by patch cell
set table [open $::env(REPORTS_DIR)/eco_spares.tsv w]
puts $table "cell\ttype\tspare\tgroup\tx_um\ty_um"
foreach cell $::eco_cells {
  lassign $cell label type
  set spare [dict get $::eco_used $label]
  regexp {^spare_([a-z0-9]+)_} $spare -> group
  lassign [eco_center [eco_inst $spare]] x y
  puts $table [format "%s\t%s\t%s\t%s\t%.3f\t%.3f" $label $type $spare $group \
    [expr {$x / double($::eco_units)}] [expr {$y / double($::eco_units)}]]
}
close $table

# ------------------------------------------------------------------------------
# Routing of the touched nets
# ------------------------------------------------------------------------------

# Every net whose pins changed is routed anew, and kept off M7, which carries
# the chip's buses and must stay as the hand-off LEF shows it.
set touched [eco_touched_nets]
set list [open $::env(REPORTS_DIR)/eco_nets.txt w]
puts $list [join $touched "\n"]
close $list
foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
keep_routing_layers M2-M6 $touched
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
  -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

set markers 0
foreach marker_category [$block getMarkerCategories] {
  if {[$marker_category getName] eq "DRC"} {
    incr markers [$marker_category getMarkerCount]
  }
}
if {$markers > 0} {
  utl::error FLW 1120 "ECO: $markers routing violations remain, see eco_route_drc.rpt"
}
utl::info FLW 1121 "ECO: [llength $touched] nets routed anew, no routing violation"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
