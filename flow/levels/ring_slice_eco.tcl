# Ring slice: its own edits to the routed database, and the repair margins

# Clock pins on buffers of their own
# The clock tree hangs each SRAM on its nearest leaf, and banks 0 and 1 share
# one: its edge reached 66 ps at TT (at most 60) and it clocked its two flops
# 36 ps late, on the worst setup path. Each SRAM now gets a buffer of its own
# fed from the net above its leaf, which clocks it a little earlier.
proc clock_buffer_of_its_own {pin master name} {
  set block [ord::get_db_block]
  set leaf [lindex [lmap iterm [[$pin getNet] getITerms] {
    expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
  if {![string match BUF* [[$leaf getMaster] getName]]} {
    return
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  lassign [$pin getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $pin disconnect
  [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  return [list $pin $leaf $buffer $net]
}

# Scan entry balance
# Each chain starts at the flop next to its scan_in pin (scan_heads_at_pins),
# one of the response data registers, so the path is the port buffer and any
# hold buffers, and a buffer there costs about twice at SS what it gains at
# FF. The buffers take the size and threshold voltage that leave the most of
# the worst of hold at FF, hold at SS and setup at SS. Where that is under the
# setup margin, the first flop also tries a clock buffer of its own fed from
# the net above its leaf, and keeps it if that leaves more.
proc scan_entry_worst {port} {
  set worst {}
  foreach {scene delay} {fast min slow min slow max} {
    set path [lindex [find_timing_paths -from [get_ports $port] -path_delay $delay -scenes $scene] 0]
    lappend worst [get_property $path slack]
  }
  return [tcl::mathfunc::min {*}$worst]
}
proc scan_entry_sizes {port cells {flavours_only 0}} {
  # The first two cells are sized together, any others one by one
  set choices {}
  foreach cell $cells {
    regexp {^BUFx([^_]+)_} [[$cell getMaster] getName] -> size
    set masters {}
    foreach candidate [expr {$flavours_only ? [list $size] : {2 3 4 4f 5 6f}}] {
      foreach flavour {L R SL} {
        lappend masters [[ord::get_db] findMaster BUFx${candidate}_ASAP7_75t_$flavour]
      }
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

proc eco_edits {} {
  # The clock tree stage left the scan_in paths dont_touch. The chain heads
  # stay free for setup repair of their response paths.
  set ::eco_setup_exempt {}
  foreach port [port_names scan_in*] {
    foreach object [lrange [scan_entry_path $port] 0 end-1] {
      $object setDoNotTouch 0
      lappend ::eco_setup_exempt $object
    }
  }

  foreach sram [instances_of fakeram_256x128] {
    regexp {\d+} [$sram getName] bank
    clock_buffer_of_its_own [$sram findITerm clk] BUFx8_ASAP7_75t_$::vt_tag sram_clk_$bank
  }
  eco_parasitics

  set tried {}
  foreach port [port_names scan_in*] {
    set buffers [scan_entry_buffers $port]
    set before [scan_entry_worst $port]
    lassign [scan_entry_sizes $port $buffers] worst masters
    puts [format "%s: worst slack %.1f ps, %.1f with its buffers sized" $port $before $worst]
    if {$worst >= $::eco_setup_margin} continue
    regexp {\d+} $port chain
    set edit [clock_buffer_of_its_own [[lindex [scan_entry_path $port] end] findITerm CLK] \
      BUFx2_ASAP7_75t_$::vt_tag scan_entry_clk_$chain]
    if {[llength $edit]} {
      dict set tried $port [list $worst $buffers $masters $edit]
    }
  }
  eco_parasitics
  dict for {port trial} $tried {
    lassign $trial worst buffers masters edit
    lassign $edit pin leaf buffer net
    lassign [scan_entry_sizes $port [list $buffer {*}$buffers]] worst_own
    puts [format "%s: worst slack %.1f ps with a clock buffer of its own" $port $worst_own]
    if {$worst_own <= $worst} {
      $pin disconnect
      $pin connect [[$leaf findITerm Y] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      foreach cell $buffers master $masters {
        $cell swapMaster $master
      }
    }
  }
}

# After routing, the scan_in paths and their clock buffers of their own take
# the threshold voltage that suits the new wires best: the layouts are the
# same, so the wires stay.
proc eco_after_route {} {
  # The route setup's blockages along the SRAM pin edges
  foreach blockage [[ord::get_db_block] getObstructions] {
    odb::dbObstruction_destroy $blockage
  }
  foreach port [port_names scan_in*] {
    set cells [scan_entry_buffers $port]
    set flop [lindex [scan_entry_path $port] end]
    set clock [[lindex [lmap iterm [[[$flop findITerm CLK] getNet] getITerms] {
      expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getInst]
    if {[string match scan_entry_clk_* [$clock getName]]} {
      set cells [list $clock {*}$cells]
    }
    set before [scan_entry_worst $port]
    lassign [scan_entry_sizes $port $cells 1] worst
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
# (eco_after_route). eco_edits serves the stage's repairs with a route, which
# the slice no longer takes.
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
