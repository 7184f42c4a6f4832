# ==============================================================================
# picture.tcl: image of a routed partition from its DEF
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

# Display controls act only while the viewer runs, so the image is drawn in
# a viewer that is never shown. Signal routing stays, supply wiring, filler
# and M1 go.
gui::show {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/M1" visible false
  gui::fit
  save_image -width 700 $::env(PICTURE_PNG)
  gui::hide
} false
