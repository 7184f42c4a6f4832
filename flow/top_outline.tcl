# ==============================================================================
# top_outline.tcl: die and core from the partition views
# ==============================================================================

source $::env(RCFL_FLOW)/before_floorplan.tcl
source $::env(RCFL_FLOW)/top_util.tcl

# The outline is not set in the configuration: it follows the partitions'
# abstracts, which change size at RTL freeze.
set plan [top_plan]
set ::env(DIE_AREA)  [dict get $plan die]
set ::env(CORE_AREA) [dict get $plan core]

utl::info FLW 953 "die $::env(DIE_AREA), core $::env(CORE_AREA)"
