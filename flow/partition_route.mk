# ==============================================================================
# partition_route.mk: clock tree, routing and finishing of the partitions
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

export MIN_CLK_ROUTING_LAYER = M5

# A partition may name its own root cell and add to the buffers.
CTS_BUFFERS   = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
CTS_ROOT_ARGS =

export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -buf_list {$(CTS_BUFFERS)} $(PNR_CTS_OPTIONS) $(CTS_ROOT_ARGS)

# Timing is repaired in the hook after the tree, once the constraints are read
# again with port delays that follow the tree.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(RCFL_FLOW)/before_cts.tcl
export POST_CTS_TCL           = $(RCFL_FLOW)/after_cts.tcl

# Hold margin in ps. Hold is padded past sign-off's own derates, since flat
# timing at the top reads a few ps less hold inside a partition than alone.
export HOLD_SLACK_MARGIN = 10

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

export POST_GLOBAL_ROUTE_TCL = $(RCFL_FLOW)/after_global_route.tcl

# ------------------------------------------------------------------------------
# Finishing
# ------------------------------------------------------------------------------

export POST_FINAL_REPORT_TCL = $(RCFL_FLOW)/after_final_report.tcl
