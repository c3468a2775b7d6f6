# LAYOUT PICTURE
# Writes a small PNG of a database for runs/: cells, macros, pins and blockages, without TopMetal1. The script runs
# itself again inside a hidden GUI, because save_image needs one.
if {![gui::enabled]} {
  read_db $::env(PICTURE_ODB)
  gui::show "source [info script]" false
  exit
}

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Layers/TopMetal1" visible false
gui::set_display_controls "Layers/TopMetal2" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible [info exists ::env(PICTURE_ROUTING)]
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true
if {![info exists ::env(PICTURE_ROUTING)]} {
  gui::set_heatmap Placement ShowLegend 0
  gui::set_heatmap Placement GridX 30
  gui::set_heatmap Placement GridY 30
  gui::set_heatmap Placement rebuild
  gui::set_display_controls "Heat Maps/Placement Density" visible true
}
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
