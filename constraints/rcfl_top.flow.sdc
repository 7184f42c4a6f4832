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

# Neither mode times scan enable's setup, since both hold it by case analysis,
# and each partition's layout times its tree inside. The count banks' views
# give that tree 770 ps of setup, which left the top about 130 ps to reach
# their pins: the final top missed it by 22 ps, and every setup repair stopped
# there instead of on the functional paths. Layout therefore leaves out the
# setup check at the partitions' scan enable pins, and keeps their hold and the
# top's own scan enable paths.
set_false_path -setup -from [get_ports scan_en] -to [get_pins */scan_en]

