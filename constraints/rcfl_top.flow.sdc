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

