# ==============================================================================
# after_floorplan.tcl: supply check and views of the floorplan
# ==============================================================================

source $::env(RCFL_FLOW)/spare_cells.tcl
source $::env(RCFL_FLOW)/check_supply.tcl
source $::env(RCFL_FLOW)/stage_util.tcl

save_views 2_floorplan
