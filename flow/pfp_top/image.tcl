read_db $::env(ODB_FILE)

proc save_views {} {
  set image $::env(IMAGE)
  set resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 0.25}]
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

  # Cells, partitions and pins, without the grid
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  save_image -resolution $resolution $image
  gui::set_display_controls "Nets/Power" visible true
  gui::set_display_controls "Nets/Ground" visible true

  # The grid above M6
  gui::set_display_controls "Layers/*" visible false
  foreach layer {M7 M8 M9 V7 V8} {
    gui::set_display_controls "Layers/$layer" visible true
  }
  save_image -resolution $resolution [file rootname $image]_grid.png
}

gui::show save_views false
