# Layout picture of a placed level, at most 800 by 330 pixels, without the grid
source flow/stages/common.tcl
read_db $build/7_detail_place.odb

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set resolution [expr {max([$die dx] / $micron / 800, [$die dy] / $micron / 330)}]
save_image -resolution $resolution \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(FLOW_IMAGE)
