# ==============================================================================
# top_detail_route.tcl: repair on the routed layout
# ==============================================================================

source $::env(RCFL_ROOT)/tools/repair_hooks.tcl

# Port delays against the routed tree
extract_parasitics -ext_model_file $::env(RCX_RULES)
set ::clock_tree_built 1
source $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

# Hold repair before routing saw the long wires from the set and allocation
# pins shorter and faster than they were routed, and those paths came out of
# routing under their margin (-3.0 ps at set_id[26] at the fast corner, on a
# layout without this step). They are repaired here on extracted parasitics,
# in place of a hold pad on the ports in the constraints.
set_dont_use $::env(DONT_USE_CELLS)
repair_on_routed_parasitics $::env(ROUTED_SETUP_SLACK_MARGIN) $::env(ROUTED_HOLD_SLACK_MARGIN)
