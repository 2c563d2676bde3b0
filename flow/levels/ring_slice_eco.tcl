# Ring slice: its own edits to the routed database, and the repair margins

# Scan entry balance
# Each chain starts at the flop next to its scan_in pin (scan_heads_at_pins),
# one of the response data registers, so the path is the port buffer and any
# hold buffers, and a buffer there costs about twice at SS what it gains at
# FF. The buffers take the threshold voltage that leaves the most of the worst
# of hold at FF, hold at SS and setup at SS.
proc scan_entry_worst {port} {
  set worst {}
  foreach {scene delay} {fast min slow min slow max} {
    set path [lindex [find_timing_paths -from [get_ports $port] -path_delay $delay -scenes $scene] 0]
    lappend worst [get_property $path slack]
  }
  return [tcl::mathfunc::min {*}$worst]
}
proc scan_entry_sizes {port cells} {
  # The first two cells are sized together, any others one by one
  set choices {}
  foreach cell $cells {
    regexp {^BUFx([^_]+)_} [[$cell getMaster] getName] -> size
    set masters {}
    foreach flavour {L R SL} {
      lappend masters [[ord::get_db] findMaster BUFx${size}_ASAP7_75t_$flavour]
    }
    lappend choices $masters
  }
  set best [lmap cell $cells {$cell getMaster}]
  set best_worst [scan_entry_worst $port]
  if {![llength $cells]} {
    return [list $best_worst {}]
  }
  lassign $cells first second
  foreach master [lindex $choices 0] {
    $first swapMaster $master
    foreach other [expr {$second eq "" ? {{}} : [lindex $choices 1]}] {
      if {$second ne ""} {
        $second swapMaster $other
      }
      set worst [scan_entry_worst $port]
      if {$worst > $best_worst} {
        set best [lmap cell $cells {$cell getMaster}]
        set best_worst $worst
      }
    }
  }
  foreach cell $cells master $best {
    $cell swapMaster $master
  }
  foreach cell [lrange $cells 2 end] masters [lrange $choices 2 end] {
    foreach master $masters {
      set kept [$cell getMaster]
      $cell swapMaster $master
      set worst [scan_entry_worst $port]
      if {$worst > $best_worst} {
        set best_worst $worst
      } else {
        $cell swapMaster $kept
      }
    }
  }
  return [list $best_worst [lmap cell $cells {$cell getMaster}]]
}
proc scan_entry_buffers {port} {
  lmap object [lrange [scan_entry_path $port] 0 end-1] {
    expr {[string match *dbInst* $object] ? $object : [continue]}
  }
}

# After routing, the buffers of the scan_in paths take the threshold voltage
# that suits the wires best: the layouts are the same, so the wires stay.
proc eco_after_route {} {
  # The route setup's blockages along the SRAM pin edges
  foreach blockage [[ord::get_db_block] getObstructions] {
    odb::dbObstruction_destroy $blockage
  }
  foreach port [port_names scan_in*] {
    set cells [scan_entry_buffers $port]
    set before [scan_entry_worst $port]
    lassign [scan_entry_sizes $port $cells] worst
    puts [format "%s: worst slack %.1f ps on the new wires, %.1f with its threshold voltages chosen" \
      $port $before $worst]
  }
}

# Margins
# Slew and capacitance are repaired to 10% inside their limits, setup to
# 5 ps, and hold to the level's margin.
set eco_slew_margin 10
set eco_cap_margin 10
set eco_setup_margin 5

# Repairs without a route
# The routes that follow buffer repairs did not end: on b5's clean route, the
# route of every net stood at 6 to 7 violations from its 30th pass to its
# 53rd (about 2 h at four threads), and a route of only the 458 nets that the
# repairs touched, every other wire kept (b6), stood at 266 after 9 passes.
# The slice's cells therefore only change threshold voltage
# (flow/stages/vt_swaps.tcl) and every wire stays; what hold and slew the
# swaps cannot mend stays open in its sign-off. After the swaps the scan_in
# paths take their best flavours and the SRAM pin edge blockages come off
# (eco_after_route). The SRAMs' clock buffers of their own, which this stage
# added before b7, come with the clock tree (ring_slice_clock.tcl).
source flow/stages/vt_swaps.tcl
proc eco_without_route {} {
  eco_setup_by_threshold
  eco_hold_by_threshold
  eco_slew_by_threshold
  eco_parasitics
  # The clock tree stage left the scan_in paths dont_touch
  foreach port [port_names scan_in*] {
    foreach object [lrange [scan_entry_path $port] 0 end-1] {
      $object setDoNotTouch 0
    }
  }
  eco_after_route
  eco_setup_by_threshold
  eco_parasitics
}
