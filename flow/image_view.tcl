gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
# Rails would hide the cells, so only the stripes are drawn
gui::set_display_controls "Layers/Metal1" visible false
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
# The routed picture shows the signal and clock wires as well
if {[info exists ::env(IMAGE_WIRES)] && $::env(IMAGE_WIRES)} {
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Nets/Clock" visible true
}
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true

# About 800 pixels across the die
set width [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDX]]
save_image -resolution [expr {$width / 800.0}] $::env(IMAGE_FILE)
