# ==============================================================================
# rcfl_flist_final.mk: free-list partition, final revision
# ==============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))rcfl_flist.mk

FRAME_BASE ?= $(RCFL_ROOT)/build/flow_flist/results/asap7/rcfl_flist/base/6_final.odb
export FRAME_BASE

include $(RCFL_FLOW)/final_layout.mk
