# ==============================================================================
# rcfl_top.flow.sdc: top level, constraints for layout
# ==============================================================================

# Shift mode times both resets as tester inputs, with hold and removal checks
# that functional mode does not make, so layout keeps them.
set ::layout_keeps_reset_hold 1
source constraints/rcfl_top.func.sdc

# Scan enable is left free in layout, so that shift paths get their hold repair.
unset_case_analysis [get_ports scan_en]

# Scan enable is held in both modes and only changes with the clocks stopped,
# so layout gives its buffer tree the whole core period.
set_input_delay {*}$core_outside -max 0.0 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_en]

# The set ports' registers sit at the end of the tree's longest branch under
# the free list, which routing makes up to 25 ps later than the estimate that
# hold repair sees (sign-off read -0.5 ps at set_id[54] on the final top with
# spare cells, run record f02). Layout pads the south inputs' hold by 20 ps.
set_input_delay {*}$core_outside -min -20.0 $south_inputs
