# Floorplan: outline, rows, tracks, macros and pins
source flow/stages/common.tcl
load_stage 2_scan

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  if {[set site [$lib findSite asap7sc7p5t]] ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $micron}]
set row_height [expr {double([$site getHeight]) / $micron}]

# Outline
# A partition's core is sized from its cell and macro area at the starting
# utilization, with the plan's height. The width is kept on a common multiple
# of the site and the M5 pitch so that pins and straps repeat alike.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_height [expr {$core_rows * $row_height}]
if {![info exists core_width]} {
  set step 0.432
  set core_width [expr {($cell_area + $macro_area) / ($start_utilization * $core_height)}]
  set core_width [expr {ceil($core_width / $step) * $step}]
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "Cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]
set utilization [expr {($cell_area + $macro_area) / $core_width / $core_height}]
puts [format "Core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
  $core_width $core_height $die_width $die_height [expr {100 * $utilization}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal [join $routing_layers -]

# Macros, then pins
if {[file exists flow/levels/${level}_floorplan.tcl]} {
  source flow/levels/${level}_floorplan.tcl
}
source flow/levels/${level}_pins.tcl
place_pins -hor_layers $pin_layers(horizontal) -ver_layers $pin_layers(vertical) \
  -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

# The starting utilization stays with the design for the floorplan check
odb::dbDoubleProperty_create $block start_utilization $utilization

save_stage 3_floorplan
