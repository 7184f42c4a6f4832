# ==============================================================================
# partition.mk: layout settings shared by the partitions
# ==============================================================================

export RCFL_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export RCFL_ROOT := $(abspath $(RCFL_FLOW)/..)

export PLATFORM = asap7

# ------------------------------------------------------------------------------
# Libraries and corners
# ------------------------------------------------------------------------------

export ASAP7_USE_VT      = RVT LVT SLVT
export CORNER            = WC
export CORNERS           = slow fast
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M6

export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

export PRE_FLOORPLAN_TCL  = $(RCFL_FLOW)/before_floorplan.tcl
export POST_FLOORPLAN_TCL = $(RCFL_FLOW)/scan_swap.tcl
export PDN_TCL            = $(RCFL_FLOW)/partition_pdn.tcl
export POST_PDN_TCL       = $(RCFL_FLOW)/after_floorplan.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY_LB_ADDON = 0.20
export TNS_END_PERCENT        = 100

# Pins are placed from the level's pin file, and locked, just before the
# stock pin placement, which then finds no pin to place. They are placed at
# the same point as in release 1.0, so that an unchanged netlist gives the
# same layout.
export PRE_IO_PLACEMENT_TCL  = $(RCFL_FLOW)/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(RCFL_FLOW)/after_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(RCFL_FLOW)/after_detail_place.tcl

include $(RCFL_FLOW)/partition_route.mk
