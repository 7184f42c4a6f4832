# ==============================================================================
# rcfl_cbank_final.mk: count-bank partition, final revision
# ==============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))rcfl_cbank.mk

FRAME_BASE ?= $(RCFL_ROOT)/build/flow_cbank/results/asap7/rcfl_cbank/base/6_final.odb
export FRAME_BASE

include $(RCFL_FLOW)/final_layout.mk
