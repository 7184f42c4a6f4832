# ==============================================================================
# top_picture.tcl: image of the top from its DEF
# ==============================================================================

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells, partitions and pins; the rails, the upper grid and the M7 blockages
# would hide them.
set options {}
foreach layer {M1 M2 M6 M7 V1 V2 V4 V5 V6} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -width 1400 {*}$options $::env(PICTURE_PNG)
