# Slew repairs on routed or globally routed nets

# Where each cell stands, to find what the edits and repairs change
proc cell_places {block} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  return $cells
}

# Buffers on the old routes
# repair_design and insert_buffer place a buffer on the straight line between
# the pins, which can cross a macro, and the legalizer then puts it beyond the
# macro. Each buffer not in cells_before moves to the nearest point of the
# global route of the net that it splits.
proc buffers_onto_routes {block cells_before} {
  foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm A] getNet]
    while {![llength [$net getGuides]]} {
      set driver [lindex [lmap iterm [$net getITerms] {
        expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
      if {$driver eq "" || [dict exists $cells_before [$driver getName]]} break
      set net [[$driver findITerm A] getNet]
    }
    lassign [$inst getLocation] x y
    set nearest ""
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set point_x [expr {min(max($x, [$box xMin]), [$box xMax])}]
      set point_y [expr {min(max($y, [$box yMin]), [$box yMax])}]
      set distance [expr {abs($point_x - $x) + abs($point_y - $y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $point_x $point_y]
      }
    }
    if {$nearest ne ""} {
      $inst setLocation {*}[lrange $nearest 1 2]
    }
  }
}

# Slews that repair_design leaves
# On a net whose route runs much longer than its pins' spread, repair_design
# estimates the net again and finds nothing to repair. These procs find the
# loads that miss on the parasitics in use.
proc slew_violators {} {
  tee -quiet -variable report {report_check_types -max_slew -violators}
  set pins {}
  foreach {match name} [regexp -all -line -inline {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $report] {
    set pin [sta::find_pin $name]
    if {$pin ne "NULL" && [sta::sta_to_db_pin $pin] ne "NULL"} {
      dict set pins $name $pin
    }
  }
  return $pins
}
proc slew_drivers {pins} {
  set drivers {}
  dict for {name pin} $pins {
    foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set drivers [[$iterm getInst] getName] [$iterm getInst]
      }
    }
  }
  return $drivers
}

# Long nets
# A detailed route can take a long net well past the length that the repairs
# see. In run d7 the slews on nets whose pins spread over 80 um grew by up to
# 30% in that route, and three read data nets of about 100 um went from 264 to
# 278 ps at SS to 321 to 343, against 320. On such nets a load counts as a
# miss from 20% under the limit.
proc long_net_pins {} {
  set limit [sta::max_slew_check_limit]
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set pins {}
  foreach net [get_nets *] {
    if {[[sta::sta_to_db_net $net] getSigType] ne "SIGNAL"} continue
    set xs {}
    set ys {}
    set loads {}
    foreach pin [get_pins -quiet -of_objects $net] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
      if {[$iterm isInputSignal]} {
        lappend loads $pin
      }
    }
    if {[llength $xs] < 2} continue
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($micron)}]
    if {$span < 80} continue
    foreach pin $loads {
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > 0.8 * $limit} {
        dict set pins [get_full_name $pin] $pin
      }
    }
  }
  return $pins
}

# Stronger drivers
# Each driver takes the largest size of its family up to x4.
proc stronger_drivers {drivers tag} {
  dict for {name inst} $drivers {
    if {[$inst isDoNotTouch] || ![regexp {^(.+x)(\d+)(\w*_ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> family drive flavour]} continue
    foreach stronger {2 3 4} {
      set master [[ord::get_db] findMaster $family$stronger$flavour]
      if {$stronger > $drive && $master ne "NULL"} {
        $inst swapMaster $master
      }
    }
    puts "$tag: $name takes [[$inst getMaster] getName]"
  }
}

# Long routes
# A load whose slew still misses sits at the end of a route far longer than
# its pins' spread, around a macro, where a stronger driver is not enough.
# It gets a buffer of its own halfway between its driver and itself, which
# then moves onto the route. The loads may be given, found beforehand on
# other parasitics than those in use.
proc long_route_buffers {buffer_name {loads {}}} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  if {![dict size $loads]} {
    set loads [slew_violators]
  }
  dict for {name pin} $loads {
    set load [sta::sta_to_db_pin $pin]
    if {![$load isInputSignal]} continue
    set driver [lindex [lmap iterm [[$load getNet] getITerms] {
      expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    if {$driver eq ""} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    lassign [$load getAvgXY] found load_x load_y
    insert_buffer -load_pins $pin -buffer_cell BUFx4_ASAP7_75t_$::vt_tag -buffer_name $buffer_name \
      -location [list [expr {($driver_x + $load_x) / 2.0 / $micron}] [expr {($driver_y + $load_y) / 2.0 / $micron}]]
    puts "Slew: $name gets a buffer halfway along its route"
  }
}
