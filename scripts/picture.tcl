# Layout picture of a DEF. Run with QT_QPA_PLATFORM=offscreen:
#   openroad -no_init -exit scripts/picture.tcl
# with PICTURE_LEFS (technology first), PICTURE_DEF and PICTURE_PNG in the environment.
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# the offscreen view takes commands only once it is shown
gui::show "" false

gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Blockages/*" visible true
foreach layer {M5 M6 M7 M8 M9} {
  gui::set_display_controls "Layers/$layer" visible true
}

set width 1400
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}
gui::fit
save_image -width $width $::env(PICTURE_PNG)
