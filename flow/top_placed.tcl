# ==============================================================================
# top_placed.tcl: setup repair on the legal placement, views and slack
# ==============================================================================

source $::env(RCFL_FLOW)/stage_util.tcl
source $::env(RCFL_FLOW)/check_supply.tcl

# The stock placement repairs only slew, load and fanout. Setup is repaired
# here on the legal placement, which is then legalized again. The stock
# repair steps read no DONT_USE_CELLS, and would take xp cells and fast flops.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT)
detailed_placement
check_placement
estimate_parasitics -placement

save_views 3_place
report_slack 3_place
report_checks -path_delay max -scenes slow -group_path_count 40 -endpoint_path_count 1 -format end \
  > $::env(REPORTS_DIR)/3_place.endpoints.rpt
