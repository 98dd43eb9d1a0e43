# Writes the layout picture of the README from a database.
# openroad -no_init -no_splash -exit scripts/layout_image.tcl, with LAYOUT_ODB and LAYOUT_PNG set
# (QT_QPA_PLATFORM=offscreen where there is no display). The README's copy is reduced with
# convert LAYOUT_PNG -resize 640x -colors 16 PNG8:runs/layout.png.
read_db $::env(LAYOUT_ODB)
set view {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
}
append view "\nsave_image -resolution 0.15 $::env(LAYOUT_PNG)"
gui::show $view false
