# ==============================================================================
# top_after_cts.tcl: repair against the built tree
# ==============================================================================

source $::env(RCFL_FLOW)/stage_util.tcl

# Channels open again to repair
foreach blockage [[ord::get_db_block] getBlockages] {
  if {![$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
  }
}

# Skew with each partition's insertion delay from its timing view
report_clock_skew -include_internal_latency > $::env(REPORTS_DIR)/4_cts.skew.rpt

# ------------------------------------------------------------------------------
# Timing repair against the built tree
# ------------------------------------------------------------------------------

# Port delays count from the mean clock arrival at the registers, which the
# constraints find only once the tree is built.
set ::clock_tree_built 1
source $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Hold is repaired from global route on, on wires nearer the routed ones.
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement

save_views 4_cts
report_slack 4_cts
