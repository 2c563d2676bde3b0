# Response entries placed as a datapath
# Every response entry gets one column, its 128 data flops stacked in the bit
# bands that the data pins set, and its data clock gate in the middle. The
# columns go port by port from west to east, each port's 16 entries side by
# side, so that the send select of a port, whose gates synthesis orders
# freely over both pools, stays within its own 16 columns. Each entry's
# selects and gated clock run straight up its column, and each bit's arrival
# lines run along its band. Placed freely, the entry data and send logic took
# 364 mm of the crossbar's 877 mm of global route guides (run g5); in pools
# (the west pool of every port, then the east pool) the send logic's pins
# spread 2.4 times as far as freely placed.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set rows [$block getRows]
set row_height [[[lindex $rows 0] getSite] getHeight]
set site_width [[[lindex $rows 0] getSite] getWidth]

# Bit band of each data bit: the mean height of its west edge pins
set data_bits [expr {[llength [port_names slice_response_data*]] / 4}]
set band_y {}
for {set bit 0} {$bit < $data_bits} {incr bit} {
  set ys {}
  foreach bus {slice_response_data raster_response_data} {
    foreach lane {0 1} {
      set box [lindex [[lindex [[$block findBTerm "$bus\[[expr {$lane * $data_bits + $bit}]\]"] getBPins] 0] getBoxes] 0]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  lappend band_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# Entry cells by port, entry and bit
set entry_flops [dict create]
set entry_gates [dict create]
set pattern {^u_response_router\.g_port\\\[(\d+)\\\]\.u_buffer\.g_entry\\\[(\d+)\\\]\.u_data\.}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp $pattern $name -> port entry]} continue
  if {[regexp {\.q\\\[(\d+)\\\]} $name -> bit]} {
    dict set entry_flops $port $entry $bit $inst
  } elseif {[string match SDF* [[$inst getMaster] getName]]} {
    error "unexpected entry register $name"
  } elseif {[string match ICG* [[$inst getMaster] getName]]} {
    dict set entry_gates $port $entry $inst
  }
}
set ports [llength [dict keys $entry_flops]]
set entries [llength [dict keys [dict get $entry_flops 0]]]

# Occupied sites of the rows: taps
set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# Nearest free legal spot in the row nearest to y, from x eastward
set row_at [dict create]
foreach row $rows {
  dict set row_at [lindex [$row getOrigin] 1] $row
}
set row_ys [lsort -integer [dict keys $row_at]]
proc place_fixed {inst x y} {
  global row_at row_ys row_height taken site_width
  set index [expr {int(round(double($y - [lindex $row_ys 0]) / $row_height))}]
  set index [expr {max(0, min([llength $row_ys] - 1, $index))}]
  set row [dict get $row_at [lindex $row_ys $index]]
  lassign [$row getOrigin] row_x row_y
  set width [[$inst getMaster] getWidth]
  set x [expr {$row_x + (($x - $row_x) / $site_width) * $site_width}]
  set busy [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}]
  set moved 1
  while {$moved} {
    set moved 0
    foreach span $busy {
      lassign $span left right
      if {$x < $right && $x + $width > $left} {
        set x [expr {$row_x + (($right - $row_x + $site_width - 1) / $site_width) * $site_width}]
        set moved 1
      }
    }
  }
  dict lappend taken $row_y [list $x [expr {$x + $width}]]
  $inst setOrient [$row getOrient]
  $inst setLocation $x $row_y
  $inst setPlacementStatus FIRM
}

# Columns between the edge registers: 8 um at each edge keeps the arrival and
# response registers, and their pins' buffers, next to the data pins.
set edge [expr {8 * $dbu}]
set columns [expr {$ports * $entries}]
set first_x [expr {[$core xMin] + $edge}]
set pitch [expr {(([$core xMax] - $edge - $first_x) / $columns / $site_width) * $site_width}]
set datapath_cells {}
set column 0
for {set port 0} {$port < $ports} {incr port} {
  for {set entry 0} {$entry < $entries} {incr entry} {
    set x [expr {$first_x + $column * $pitch}]
    dict for {bit flop} [dict get $entry_flops $port $entry] {
      place_fixed $flop $x [lindex $band_y $bit]
      lappend datapath_cells $flop
    }
    set gate [dict get $entry_gates $port $entry]
    place_fixed $gate $x [expr {([$core yMin] + [$core yMax]) / 2}]
    lappend datapath_cells $gate
    incr column
  }
}
puts "Datapath: [llength $datapath_cells] cells in $columns columns, [expr {double($pitch) / $dbu}] um apart"
