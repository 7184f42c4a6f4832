# ==============================================================================
# top_global_place.tcl: endpoint check and views of global placement
# ==============================================================================

source $::env(RCFL_FLOW)/stage_util.tcl

require_constrained_endpoints
save_views 3_3_place_gp
