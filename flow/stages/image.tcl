# Layout picture of a placed or routed level: 0.25 um a pixel, at most 1200
# pixels wide, without the grid and the layers inside the cells
source flow/stages/common.tcl
read_db $build/$::env(FLOW_IMAGE_STAGE).odb

set block [ord::get_db_block]
set width [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron])}]
set hidden {Nets/Power Nets/Ground Layers/M1 Layers/V1 Layers/M2 Layers/V2 Layers/M3}
save_image -resolution [expr {max(0.25, $width / 1200)}] \
  {*}[concat {*}[lmap control $hidden {list -display_option [list $control false]}]] \
  $::env(FLOW_IMAGE)
