# ==============================================================================
# top_global_route.tcl: views and slack at global route
# ==============================================================================

source $::env(RCFL_FLOW)/stage_util.tcl

save_views 5_1_grt
report_slack 5_1_grt
