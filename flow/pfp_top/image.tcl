read_db $::env(ODB_FILE)

proc save_views {} {
  set image $::env(IMAGE)
  gui::clear_highlights -1
  gui::clear_selections
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Regions" visible true
  gui::set_display_controls "Misc/Scale bar" visible true

  # Cells, partitions and pins under the grid
  foreach layer {M5 M6 M7 M8 M9 V5 V6 V7 V8} {
    gui::set_display_controls "Layers/$layer" visible false
  }
  save_image -resolution 0.25 $image

  # The grid above M6
  gui::set_display_controls "Layers/*" visible false
  foreach layer {M7 M8 M9 V7 V8} {
    gui::set_display_controls "Layers/$layer" visible true
  }
  save_image -resolution 0.25 [file rootname $image]_grid.png
}

gui::show save_views false
