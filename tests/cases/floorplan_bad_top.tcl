# A placed top with one engine pin and one raster pin moved out of their spans

# Engine 2's valid pin 3 um east of its span, raster 3's retire valid 3 um west of its own
set die [[ord::get_db_block] getDieArea]
set span [expr {[$die dx] / 4}]
foreach {name x} [list export2_valid [expr {3 * $span + 3000}] raster3_retire_valid [expr {3 * $span - 3000}]] {
  set pin [lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  set layer [$box getTechLayer]
  set y_low [$box yMin]
  set y_high [$box yMax]
  set width [expr {[$box xMax] - [$box xMin]}]
  odb::dbBox_destroy $box
  odb::dbBox_create $pin $layer $x $y_low [expr {$x + $width}] $y_high
}
