# ==============================================================================
# before_floorplan.tcl: barred cells for the floorplan's timing repair
# ==============================================================================

# The stock floorplan step repairs timing without reading DONT_USE_CELLS, and
# then takes xp cells and fast flavours of flops.
set_dont_use $::env(DONT_USE_CELLS)
