# Partitions in one row above the south band
# place_macro puts each partition's pins on the top's tracks, mirrored copies
# too, so the next partition starts from where the last one landed.

set y [expr {$core_margin + $south_band_rows * $row_height}]
set x $slice_west
foreach {name orientation} {u_slice0 R0 u_slice1 R0 u_crossbar R0 u_slice2 MY u_slice3 MY} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  set box [[[ord::get_db_block] findInst $name] getBBox]
  set x [expr {ceil(([$box xMax] / double($micron) + $channel) / $site_width) * $site_width}]
}
