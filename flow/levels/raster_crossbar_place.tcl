# Arrival entry index on a clock gate of its own
# The entry index of each slice's arrival register decodes into the enables of
# the 32 entry clock gates of its pool. Those gates take the clock ahead of
# the flops below them, while the index flops sat three buffer levels down the
# arrival register's own gated tree, so the decode lost about 110 ps and
# missed setup by up to 115 ps at global route (run g12). A copy of the
# arrival register's gate, with the same clock, enable and test enable, now
# clocks the index flops alone, next to them.
set block [ord::get_db_block]
set data_bits [expr {[llength [port_names slice_response_data*]] / 4}]
set cloned 0
foreach gate [$block getInsts] {
  if {![regexp {^u_response_router\.g_input\\\[(\d+)\\\]\.u_arrival\.u_gate\.} [$gate getName] -> slice]} continue
  if {![string match ICG* [[$gate getMaster] getName]]} continue

  set index_flops {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    set flop [$iterm getInst]
    if {[regexp {\.u_arrival\.q\\\[(\d+)\\\]} [$flop getName] -> bit] && $bit >= $data_bits} {
      lappend index_flops $flop
    }
  }
  if {![llength $index_flops]} {
    error "no entry index flops below [$gate getName]"
  }

  set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_index"]
  foreach pin {CLK ENA SE} {
    [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  set gated [odb::dbNet_create $block "u_response_router.g_input\\\[$slice\\\].u_arrival.index_clk"]
  [$copy findITerm GCLK] connect $gated
  set xs {}
  set ys {}
  foreach flop $index_flops {
    [$flop findITerm CLK] connect $gated
    lassign [$flop getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  $copy setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  $copy setPlacementStatus PLACED
  incr cloned
}
if {$cloned != 4} {
  error "expected the arrival registers' four clock gates, found $cloned"
}
puts "arrival entry index: $cloned clock gates copied"
