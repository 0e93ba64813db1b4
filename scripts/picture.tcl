# Layout pictures of a DEF: the cells and grid, and the placement density.
#   QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit scripts/picture.tcl
# with PICTURE_LEFS (technology first), PICTURE_DEF and PICTURE_PNG set; the
# density map goes beside PICTURE_PNG as NAME_density.png. With
# PICTURE_DETAIL set, two more: NAME_signals.png, the signal wires on M1 to
# M7 with the supply nets hidden and hardened blocks drawn as outlines, and
# NAME_clock.png, the clock nets alone.
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set width 1400
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
set picture $::env(PICTURE_PNG)
set density "[file rootname $picture]_density.png"

# cells, macros, blockages and the grid from M6 up
gui::set_display_controls "Layers/*" visible false
foreach layer {M6 M7 M8 M9} {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Tracks/*" visible false
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Blockages/*" visible true

# An offscreen window takes its size from the first save, which fails with a
# warning; every save after it works.
save_image -width 100 [file join [file dirname $picture] .picture_warmup.png]
gui::fit
save_image -area $area -width $width $picture

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Heat Maps/Placement Density" visible true
save_image -area $area -width $width $density

if {[info exists ::env(PICTURE_DETAIL)]} {
  gui::set_display_controls "Heat Maps/Placement Density" visible false
  gui::set_display_controls "Layers/*" visible true
  foreach layer {M8 M9 V7 V8 Pad} {
    catch {gui::set_display_controls "Layers/$layer" visible false}
  }
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  # a hardened block shows its outline alone once its pins and blockages
  # are hidden
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      gui::highlight_inst [$inst getName] 0
    }
  }
  save_image -area $area -width $width "[file rootname $picture]_signals.png"
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Instances/StdCells/*" visible false
  save_image -area $area -width $width "[file rootname $picture]_clock.png"
}
