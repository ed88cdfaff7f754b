# Picture of a stage database: macros, cells and pins, with the M5 and M6
# straps hidden so that the placement shows. PART_STAGE_DB names the
# database and PART_IMAGE the PNG file.

read_db $::env(RESULTS_DIR)/$::env(PART_STAGE_DB)

# The display controls act only inside the GUI, so the picture is taken there.
proc save_layout_image {} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  file mkdir [file dirname $::env(PART_IMAGE)]
  save_image -resolution 0.2 $::env(PART_IMAGE)
}

gui::show save_layout_image false
