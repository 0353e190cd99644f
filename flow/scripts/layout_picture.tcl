# A picture of the placed or routed database for the README.
read_db $::env(PICTURE_DB)
set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
set ::resolution [expr {$height / 600.0}]
gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution $::resolution $::env(PICTURE)
} false
