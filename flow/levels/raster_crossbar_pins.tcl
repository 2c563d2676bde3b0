# Raster crossbar pins
array set pin_layers {horizontal M4 vertical M5}
lassign [ord::get_die_area] die_left die_bottom die_right die_top

# Lanes 0 and 1 (rasters and slices west of the crossbar) on the west edge,
# lanes 2 and 3 on the east edge, so that no bus crosses the crossbar. A bus
# holds four lanes, the lane index outermost. Clock, reset and scan inputs go
# west, and scan outputs east, where the chains go on to slice 2.
set widths [dict create]
foreach name [port_names raster_* slice_*] {
  regexp {^(\w+)\[\d+\]$} $name -> bus
  dict incr widths $bus
}
set west {}
set east {}
foreach name [port_names *] {
  if {[string match scan_out* $name]} {
    lappend east $name
  } elseif {![regexp {^((?:raster|slice)_\w+)\[(\d+)\]$} $name -> bus bit]} {
    lappend west $name
  } elseif {$bit * 4 / [dict get $widths $bus] < 2} {
    lappend west $name
  } else {
    lappend east $name
  }
}
set_io_pin_constraint -pin_names clk -region left:[expr {$die_bottom + 2}]-[expr {$die_bottom + 6}]
set_io_pin_constraint -pin_names [lsearch -all -inline -not -exact $west clk] -region left:*
set_io_pin_constraint -pin_names $east -region right:*
