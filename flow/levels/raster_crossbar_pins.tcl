# Raster crossbar pins
array set pin_layers {horizontal M4 vertical M5}
set block [ord::get_db_block]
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

# Response data by bit
# Bit i of every slice line and every raster line meets only bit i of the
# others, in the arrival, entry and send registers of that bit. Bit i of an
# edge's four data lanes (two slices, two rasters) sits together, bit 0 to the
# south, so each bit's logic forms a row band across the crossbar and its
# wires run east and west. Placed by the pins' own cluster, the bands crossed
# each other and the global route kept overflow.
set data_bits [expr {[dict get $widths slice_response_data] / 4}]
set m4_tracks [lsort -integer -unique [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]]
set track_pitch [expr {[lindex $m4_tracks 1] - [lindex $m4_tracks 0]}]
set dbu [$block getDbUnitsPerMicron]
set group_pitch [expr {int(($die_top - $die_bottom - 8.0) * $dbu / $data_bits / $track_pitch) * $track_pitch}]
set first_y [expr {int(($die_bottom + $die_top) / 2 * $dbu - $group_pitch * $data_bits / 2)}]
set first_track [lsearch -sorted -integer -bisect $m4_tracks $first_y]
set group_tracks [expr {$group_pitch / $track_pitch}]
set pin_length 0.084
set pin_width 0.024
for {set bit 0} {$bit < $data_bits} {incr bit} {
  foreach {side x lanes} [list west [expr {$die_left + $pin_length / 2}] {0 1} \
                               east [expr {$die_right - $pin_length / 2}] {2 3}] {
    set slot 0
    foreach bus {slice_response_data raster_response_data} {
      foreach lane $lanes {
        set track [lindex $m4_tracks [expr {$first_track + $bit * $group_tracks + 2 * $slot}]]
        place_pin -pin_name "$bus\[[expr {$lane * $data_bits + $bit}]\]" -layer M4 \
          -location [list $x [expr {double($track) / $dbu}]] -pin_size [list $pin_length $pin_width]
        incr slot
      }
    }
  }
}
set data_pins [port_names slice_response_data* raster_response_data*]
set west [lmap name $west {if {$name in $data_pins} continue; set name}]
set east [lmap name $east {if {$name in $data_pins} continue; set name}]

set_io_pin_constraint -pin_names clk -region left:[expr {$die_bottom + 2}]-[expr {$die_bottom + 6}]
set_io_pin_constraint -pin_names [lsearch -all -inline -not -exact $west clk] -region left:*
set_io_pin_constraint -pin_names $east -region right:*
