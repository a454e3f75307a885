# Layout picture of a database (PNG): cells and macros, no wires

proc layout_picture_save { } {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Nets/*" visible false

  set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
  save_image -resolution [expr { $height / 1200.0 }] $::env(PICTURE_OUT)
}

read_db $::env(PICTURE_DB)
gui::show "layout_picture_save" false
