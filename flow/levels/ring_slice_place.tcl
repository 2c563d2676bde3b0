# Read data merge out of the SRAM channels
# Each channel keeps its pair's read data merge (u_read_server.pair_data), but
# the final merge of both pairs is moved up into the logic band above the SRAMs,
# so that one read bus, the write bus and the controls are all that leave a
# channel, about 276 signals on its 485 tracks. Left where global placement
# put it, the final merge sat in the channel of banks 2 and 3, which then
# carried about 404 signals and overflowed at the first global route.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set sram_top 0
foreach sram [instances_of fakeram_256x128] {
  set sram_top [expr {max($sram_top, [[$sram getBBox] yMax])}]
}
set band_y [expr {$sram_top + round(($macro_halo + 1.0) * $micron)}]
set moved 0
for {set bit 0} {$bit < 256} {incr bit} {
  set net [$block findNet "u_read_server.pair_data\\\[$bit\\\]"]
  if {$net eq "NULL"} {
    error "no net u_read_server.pair_data\[$bit\]"
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} continue
    lassign [$inst getLocation] x y
    if {$y < $sram_top} {
      $inst setLocation $x $band_y
      incr moved
    }
  }
}
puts "read data merge: $moved cells moved out of the SRAM channels"
