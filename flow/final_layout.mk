# ==============================================================================
# final_layout.mk: final revision laid out in the base revision's frame
# ==============================================================================

# Included after a level's base settings, which it changes only where the
# floorplan is taken from the frame instead of drawn.

# ------------------------------------------------------------------------------
# Frame
# ------------------------------------------------------------------------------

# Written by frame.tcl from the base revision's routed database
export FLOORPLAN_DEF = $(WORK_HOME)/frame.def
export FRAME_TAPS    = $(WORK_HOME)/frame_taps.tsv
export FRAME_SUMMARY = $(WORK_HOME)/frame.tsv

# The frame gives die and core.
export DIE_AREA  =
export CORE_AREA =

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# The platform's settings name its own track script, so this one is an
# override.
override export MAKE_TRACKS = $(RCFL_FLOW)/frame_tracks.tcl

# Supply connections come from the base grid script, which the frame's grid
# replaces.
export FRAME_BASE_PDN := $(PDN_TCL)

export PRE_FLOORPLAN_TCL    = $(RCFL_FLOW)/frame_floorplan.tcl
export MACRO_PLACEMENT_TCL  = $(RCFL_FLOW)/frame_macros.tcl
export POST_MACRO_PLACE_TCL =
export TAPCELL_TCL          = $(RCFL_FLOW)/frame_taps.tcl
export PDN_TCL              = $(RCFL_FLOW)/frame_pdn.tcl
export POST_PDN_TCL         = $(RCFL_FLOW)/frame_check.tcl
