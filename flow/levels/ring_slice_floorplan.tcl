# Ring slice macros: four SRAMs in one row on the south core edge

# Two facing pairs (MY, channel, R0), so that each bank's pin edge faces the
# channel between the pair. The logic fills the band above and the column on
# the east (link) side.
set channel 10.044
set sram_width [expr {[[[lindex [instances_of fakeram_256x128] 0] getMaster] getWidth] / double($micron)}]
set x $core_margin
set y $core_margin
set banks [lsort -dictionary [lmap inst [instances_of fakeram_256x128] {$inst getName}]]
if {[llength $banks] != 4} {
  error "expected four SRAMs, found [llength $banks]"
}
foreach {west east} $banks {
  place_macro -macro_name $west -location [list $x $y] -orientation MY
  set x [expr {ceil(($x + $sram_width + $channel) / $site_width) * $site_width}]
  place_macro -macro_name $east -location [list $x $y] -orientation R0
  set x [expr {ceil(($x + $sram_width) / $site_width) * $site_width}]
}

