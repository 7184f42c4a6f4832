# ==============================================================================
# top_before_place.tcl: repair settings ahead of global placement
# ==============================================================================

source $::env(RCFL_ROOT)/tools/repair_hooks.tcl

repair_for_limits_only
