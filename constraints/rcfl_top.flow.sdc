# ==============================================================================
# rcfl_top.flow.sdc: top level, constraints for layout
# ==============================================================================

# Shift mode times both resets as tester inputs, with hold and removal checks
# that functional mode does not make, so layout keeps them.
set ::layout_keeps_reset_hold 1
source constraints/rcfl_top.func.sdc

# Flat timing takes its port reference among the partitions' registers,
# which share only the root of the tree with the port registers, and reads
# input hold up to 45 ps worse than the top alone. Layout pads every input's
# hold for that.
set layout_hold_margin -45.0
set_input_delay {*}$core_outside     -min $layout_hold_margin [concat $north_inputs $south_inputs $core_scan_inputs]
set_input_delay {*}$core_outside     -min $layout_hold_margin [get_ports rst_n]
set_input_delay {*}$register_outside -min $layout_hold_margin [concat $register_inputs [get_ports {scan_in[15]}]]
set_input_delay {*}$register_outside -min $layout_hold_margin [get_ports reg_rst_n]

# Scan enable is left free in layout, so that shift paths get their hold repair.
unset_case_analysis [get_ports scan_en]

# Scan enable is held in both modes and only changes with the clocks stopped,
# so layout gives its buffer tree the whole core period.
set_input_delay {*}$core_outside -max 0.0 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_en]
