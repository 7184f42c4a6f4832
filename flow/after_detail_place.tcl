# ==============================================================================
# after_detail_place.tcl: views and slack of the placed partition
# ==============================================================================

source $::env(RCFL_FLOW)/stage_util.tcl

save_views 3_place
report_slack 3_place
