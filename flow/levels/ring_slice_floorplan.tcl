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

# Read data merge
# The merge of each facing pair (u_read_server.pair_data) stays in its channel
# by itself, and the final merge of both pairs is kept to the logic band above
# the SRAMs, so that one read bus, the write bus and the controls are all that
# leave a channel, about 276 signals on its 485 tracks. Left free, the placer
# put the final merge into the channel of banks 2 and 3, which then carried
# about 404 signals and overflowed at the first global route. An exclusive
# fence on the channels instead left repair buffers that could not be legalized.
set halo_dbu [expr {round($macro_halo * $micron)}]
set sram_top [[[$block findInst [lindex $banks 0]] getBBox] yMax]
set core_box [$block getCoreArea]
set region [odb::dbRegion_create $block read_merge]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [$core_box xMin] [expr {$sram_top + $halo_dbu}] [$core_box xMax] [$core_box yMax]
set group [odb::dbGroup_create $region read_merge]
set members {}
for {set bit 0} {$bit < 256} {incr bit} {
  set net [$block findNet "u_read_server.pair_data\\\[$bit\\\]"]
  if {$net eq "NULL"} {
    error "no net u_read_server.pair_data\[$bit\]"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] ni $members} {
      lappend members [[$iterm getInst] getName]
      $group addInst [$iterm getInst]
    }
  }
}
puts "read data merge: [llength $members] cells kept above the SRAMs"
