# ==============================================================================
# rcfl_top.mk: layout settings of the top level
# ==============================================================================

export RCFL_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export RCFL_ROOT := $(abspath $(RCFL_FLOW)/..)

export PLATFORM    = asap7
export DESIGN_NAME = rcfl_top
export SDC_FILE    = $(RCFL_ROOT)/constraints/rcfl_top.flow.sdc

# ------------------------------------------------------------------------------
# Partition views
# ------------------------------------------------------------------------------

# The placed partitions' abstracts, refreshed in place by the partition flow
CBANK_VIEWS ?= $(RCFL_ROOT)/build/flow_cbank/results/asap7/rcfl_cbank/base/rcfl_cbank
FLIST_VIEWS ?= $(RCFL_ROOT)/build/flow_flist/results/asap7/rcfl_flist/base/rcfl_flist

CBANK_LAYOUT ?= $(RCFL_ROOT)/build/flow_cbank/results/asap7/rcfl_cbank/base/6_final.gds
FLIST_LAYOUT ?= $(RCFL_ROOT)/build/flow_flist/results/asap7/rcfl_flist/base/6_final.gds

export ADDITIONAL_LEFS = $(CBANK_VIEWS).lef $(FLIST_VIEWS).lef
export ADDITIONAL_LIBS = $(CBANK_VIEWS)_slow.lib $(FLIST_VIEWS)_slow.lib

# ------------------------------------------------------------------------------
# Libraries and corners
# ------------------------------------------------------------------------------

export ASAP7_USE_VT      = RVT LVT SLVT
export CORNER            = WC
export CORNERS           = slow fast
export SLOW_LIB_FILES    = $(WC_NLDM_LIB_FILES) $(CBANK_VIEWS)_slow.lib $(FLIST_VIEWS)_slow.lib
export FAST_LIB_FILES    = $(BC_NLDM_LIB_FILES) $(CBANK_VIEWS)_fast.lib $(FLIST_VIEWS)_fast.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(CBANK_VIEWS)_typical.lib $(FLIST_VIEWS)_typical.lib

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Strip and channel widths in um; the outline follows from the partition sizes.
export TOP_WEST_STRIP      = 8.0
export TOP_NORTH_STRIP     = 20.0
export TOP_MIDDLE_CHANNEL  = 8.0
export TOP_SOUTH_STRIP     = 8.0
export TOP_BANK_CHANNEL    = 8.0
export TOP_CORE_MARGIN     = 1.08

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7

# Rows stop 1.08 um short of each partition.
export TOP_PARTITION_HALO = 1.08
export MACRO_ROWS_HALO_X  = $(TOP_PARTITION_HALO)
export MACRO_ROWS_HALO_Y  = $(TOP_PARTITION_HALO)

export PRE_FLOORPLAN_TCL    = $(RCFL_FLOW)/top_outline.tcl
export POST_FLOORPLAN_TCL   = $(RCFL_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL  = $(RCFL_FLOW)/top_partitions.tcl
export POST_MACRO_PLACE_TCL = $(RCFL_FLOW)/top_channels.tcl
export POST_TAPCELL_TCL     = $(RCFL_FLOW)/top_taps.tcl
export PDN_TCL              = $(RCFL_FLOW)/top_pdn.tcl
export POST_PDN_TCL         = $(RCFL_FLOW)/top_floorplan.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY   = 0.55
export TNS_END_PERCENT = 100

# Pins are placed from the level's pin file, and locked, just before the
# stock pin placement, which then finds no pin to place. They are placed at
# the same point as in release 1.0, so that an unchanged netlist gives the
# same layout.
export PRE_GLOBAL_PLACE_TCL  = $(RCFL_FLOW)/top_before_place.tcl
export PRE_IO_PLACEMENT_TCL  = $(RCFL_FLOW)/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(RCFL_FLOW)/top_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(RCFL_FLOW)/top_placed.tcl

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

export MIN_CLK_ROUTING_LAYER = M5

export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} $(PNR_CTS_OPTIONS)

# Timing is repaired in the hook after the tree, once the constraints are read
# again with port delays that follow the tree.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(RCFL_FLOW)/top_before_cts.tcl
export POST_CTS_TCL           = $(RCFL_FLOW)/top_after_cts.tcl
export LAYOUT_SDC             = $(SDC_FILE)

# Setup margin in ps of every repair, which keeps the specification's 30 ps
# of setup slack at the slow corner in sign-off. Without it, repair stopped
# at 0 and the placement alone decided the margin (+27.5 to +95.5 ps over
# runs of the same netlist).
export SETUP_SLACK_MARGIN = 35

# Hold margin in ps before routing. Just under 0, repair pads only the ends
# that fail on the estimated wires and none that meet narrowly. At 3 ps it
# met its margin after 180 buffers at global route and went on to 1,014.
# What routing makes fail is left to the repair on the routed layout.
export HOLD_SLACK_MARGIN = -0.1

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL  = $(RCFL_FLOW)/top_before_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(RCFL_FLOW)/top_global_route.tcl
export POST_DETAIL_ROUTE_TCL = $(RCFL_FLOW)/top_detail_route.tcl

# Margins in ps of the repair on the routed layout: setup as before routing,
# and hold to leave sign-off its 5 ps at the fast corner
export ROUTED_SETUP_SLACK_MARGIN = $(SETUP_SLACK_MARGIN)
export ROUTED_HOLD_SLACK_MARGIN  = 4

# ------------------------------------------------------------------------------
# Finishing
# ------------------------------------------------------------------------------

# The partitions' layouts are merged into the top's GDS. Their register files
# have no layout of their own.
export ADDITIONAL_GDS  = $(CBANK_LAYOUT) $(FLIST_LAYOUT)
export GDS_ALLOW_EMPTY = fake.*

export POST_FINAL_REPORT_TCL = $(RCFL_FLOW)/top_final_report.tcl
