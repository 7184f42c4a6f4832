# ==============================================================================
# rcfl_flist.mk: layout settings of the free-list partition
# ==============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))partition.mk

export DESIGN_NAME = rcfl_flist
export SDC_FILE    = $(RCFL_ROOT)/constraints/rcfl_flist.flow.sdc
export LAYOUT_SDC  = $(RCFL_ROOT)/constraints/rcfl_flist.flow.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export GDS_ALLOW_EMPTY = fake.*

# Outline in um, sized for 43% utilization by the synthesized netlist
export CORE_AREA = 1.08 1.08 319.086 111.51
export DIE_AREA  = 0 0 320.166 112.59

export MACRO_PLACEMENT_TCL = $(RCFL_FLOW)/flist_macros.tcl

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The root is a BUFx16f, so that it drives both halves of the 320 um outline
# without repeaters. Left to pick it, the tree builder took a BUFx8 for the
# final netlist, placed it 46 um off the clock pin and fed the halves through
# a rank of single-fanout repeaters, one level more than the base revision.
CTS_BUFFERS   = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
CTS_ROOT_ARGS = -root_buf BUFx16f_ASAP7_75t_L

# The root cell also roots the tree behind every clock gate. A BUFx4 there
# drives one entry's 12 to 16 registers in their rare clocked cycles.
export CTS_GATED_ROOT_BUF = BUFx4_ASAP7_75t_L
