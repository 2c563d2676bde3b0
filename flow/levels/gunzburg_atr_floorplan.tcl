# Partitions in one row above the south band

set y [expr {$core_margin + $south_band_rows * $row_height}]
set x $slice_west
foreach {name orientation} {u_slice0 R0 u_slice1 R0 u_crossbar R0 u_slice2 MY u_slice3 MY} {
  set inst [[ord::get_db_block] findInst $name]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  set width [expr {double([[$inst getMaster] getWidth]) / $micron}]
  set x [expr {ceil(($x + $width + $channel) / $site_width) * $site_width}]
}
