# ==============================================================================
# rcfl_cbank.mk: layout settings of the count-bank partition
# ==============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))partition.mk

export DESIGN_NAME = rcfl_cbank
export SDC_FILE    = $(RCFL_ROOT)/constraints/rcfl_cbank.flow.sdc
export LAYOUT_SDC  = $(RCFL_ROOT)/constraints/rcfl_cbank.flow.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Outline in um, sized for 43% utilization by the synthesized netlist
export CORE_AREA = 1.08 1.08 73.116 125.82
export DIE_AREA  = 0 0 74.196 126.90

export MACRO_PLACEMENT_TCL = $(RCFL_FLOW)/cbank_macros.tcl

# Hold margin in ps, above the partitions' shared 10. Sign-off read the
# request inputs' hold 2 to 3 ps below the layout's own figure.
export HOLD_SLACK_MARGIN = 13
