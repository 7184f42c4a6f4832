# ==============================================================================
# rcfl_top_final.mk: top level, final revision
# ==============================================================================

# The partitions' views are those of their final revision, which make passes
# as CBANK_VIEWS, FLIST_VIEWS and the two layouts.
include $(dir $(lastword $(MAKEFILE_LIST)))rcfl_top.mk

FRAME_BASE ?= $(RCFL_ROOT)/build/flow_top/results/asap7/rcfl_top/base/6_final.odb
export FRAME_BASE

include $(RCFL_FLOW)/final_layout.mk

# The frame holds the partitions in place, with the channels' soft blockages
# and the M7 tracks kept for the chip. The base check that every row holds a
# tap (POST_TAPCELL_TCL) stays.

# The final top's routed hold lands further above the repair's margin than the
# base top's (+9.5 against +6.6 ps at 4 ps), so its margin is 3 ps, which
# kept +8.3 ps in the shift mode's timing of its hold-buffer check.
export ROUTED_HOLD_SLACK_MARGIN = 3
