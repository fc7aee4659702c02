# Layout picture of a database, headless (QT_QPA_PLATFORM=offscreen)
read_db $::env(LIDAR_ODB)
puts "picture: [[ord::get_db_block] getName]"

gui::clear_highlights -1
gui::clear_selections
gui::fit

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# routing shapes off for a placement picture
if {[info exists ::env(LIDAR_PLACEMENT_ONLY)]} {
  gui::set_display_controls "Shape Types/Routing/*" visible false
}

set box [[ord::get_db_block] getDieArea]
set area [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
  [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
save_image -area $area -width 1600 $::env(LIDAR_PNG)
