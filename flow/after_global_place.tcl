# ==============================================================================
# after_global_place.tcl: scan chains, endpoint check and views
# ==============================================================================

source $::env(RCFL_FLOW)/stage_util.tcl
source $::env(RCFL_FLOW)/scan_stitch.tcl
source $::env(RCFL_FLOW)/spare_place.tcl

require_constrained_endpoints
save_views 3_3_place_gp
