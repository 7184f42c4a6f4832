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
