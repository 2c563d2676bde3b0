# Layout picture of a placed level
source flow/stages/common.tcl
read_db $build/7_detail_place.odb

gui::clear_highlights -1
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Misc/Scale bar" visible true

set width [expr {[[[ord::get_db_block] getDieArea] dx] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
save_image -resolution [expr {$width / 800.0}] $::env(FLOW_IMAGE)
