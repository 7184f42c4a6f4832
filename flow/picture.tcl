# ==============================================================================
# picture.tcl: image of a placed partition from its DEF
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

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Layers/M6" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/M5" visible false
save_image -width 1000 $::env(PICTURE_PNG)
