# Floorplan and scan check of a placed level
# Holds the placed database and the flow's settings to the plan: starting
# utilization, keep-outs, pin sides and layers, macro placement and orientation,
# scan chains and routing layers. Run by `make check-floorplan-LEVEL`.
set level $::env(FLOW_LEVEL)
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_db $::env(CHECK_DB)
source flow/levels/$level.tcl
if {[info exists ::env(CHECK_MUTATION)]} {
  source $::env(CHECK_MUTATION)
}

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures 0

proc check {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass  $message"
  } else {
    puts "FAIL  $message"
    incr ::failures
  }
}

proc um {dbu} {
  return [expr {double($dbu) / $::micron}]
}

# Plan targets
array set start_target {ring_slice 0.52 raster_crossbar 0.50}
array set top_layer {ring_slice M5 raster_crossbar M5 gunzburg_atr M7}
set halo_dbu [expr {round($macro_halo * $micron)}]
set chains_expected 8

# Utilization
if {[info exists start_target($level)]} {
  set property [odb::dbDoubleProperty_find $block start_utilization]
  check {$property ne "NULL"} "starting utilization is recorded"
  if {$property ne "NULL"} {
    set start [$property getValue]
    check {abs($start - $start_target($level)) <= 0.005} \
      [format "starting utilization %.1f%% (plan %.0f%%)" [expr {100 * $start}] [expr {100 * $start_target($level)}]]
  }
  check {$start_utilization == $start_target($level)} "flow setting start_utilization $start_utilization"
} else {
  puts "note  $level has no starting utilization target: its outline follows the partitions"
}
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "info  placed utilization %.1f%% (cells, taps and macros over the core)" \
  [expr {100 * $area / [um [$core dx]] / [um [$core dy]]}]]

# Keep-outs: no cell inside a macro's halo
set macros [lsearch -all -inline -not [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? $inst : ""}}] ""]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $halo_dbu && [$box xMax] > [$keep xMin] - $halo_dbu &&
        [$box yMin] < [$keep yMax] + $halo_dbu && [$box yMax] > [$keep yMin] - $halo_dbu} {
      incr intruders
    }
  }
}
if {[llength $macros]} {
  check {$intruders == 0} "no cell within $macro_halo um of a macro ($intruders found)"
}

# Pin sides and layers
proc side {box} {
  if {[$box yMax] >= [$::die yMax]} { return north }
  if {[$box yMin] <= [$::die yMin]} { return south }
  if {[$box xMax] >= [$::die xMax]} { return east }
  if {[$box xMin] <= [$::die xMin]} { return west }
  return inside
}
proc expected_side {name} {
  switch $::level {
    ring_slice {
      return [expr {[string match export_* $name] ? "north" : "east"}]
    }
    raster_crossbar {
      if {[string match scan_out* $name]} { return east }
      if {![regexp {^((?:raster|slice)_\w+)\[(\d+)\]$} $name -> bus bit]} { return west }
      return [expr {$bit * 4 / [dict get $::widths $bus] < 2 ? "west" : "east"}]
    }
    gunzburg_atr {
      if {[string match export* $name]} { return north }
      if {[string match raster* $name]} { return south }
      if {[string match scan_out* $name]} { return east }
      return west
    }
  }
}
set widths [dict create]
foreach bterm [$block getBTerms] {
  if {[regexp {^(\w+)\[\d+\]$} [$bterm getName] -> bus]} { dict incr widths $bus }
}
set wrong_side {}
set wrong_layer {}
# Each engine's and raster unit's span is a quarter of the built die's width,
# west to east from the die's own origin.
set out_of_span {}
set span [expr {[$die dx] / 4.0}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend wrong_side "$name (unplaced)"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set where [side $box]
  if {$where ne [expected_side $name]} {
    lappend wrong_side "$name ($where)"
  }
  if {$level eq "gunzburg_atr" && [regexp {^(?:export|raster)(\d)_} $name -> unit]} {
    set low [expr {[$die xMin] + $unit * $span}]
    if {[$box xMin] < $low || [$box xMax] > $low + $span} {
      lappend out_of_span "$name (x [um [$box xMin]] to [um [$box xMax]])"
    }
  }
  set layer [[$box getTechLayer] getName]
  set allowed [expr {$where in {east west} ? {M4} : ($level eq "gunzburg_atr" ? {M5 M7} : {M5})}]
  if {$layer ni $allowed} {
    lappend wrong_layer "$name ($layer)"
  }
}
check {![llength $wrong_side]} "pins on their planned edges [lrange $wrong_side 0 4]"
check {![llength $wrong_layer]} "pins on M4 east and west, M5 north and south [lrange $wrong_layer 0 4]"
if {$level eq "gunzburg_atr"} {
  check {![llength $out_of_span]} [format "engine and raster pins inside their unit's span of %.3f um %s" \
    [um $span] [lrange $out_of_span 0 4]]
}

# Macro placement and orientation
set by_x [lsort -integer -index 0 [lmap inst $macros {list [[$inst getBBox] xMin] $inst}]]
set ordered [lmap entry $by_x {lindex $entry 1}]
set orientations [lmap inst $ordered {$inst getOrient}]
proc gap {west east} {
  return [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
}
switch $level {
  ring_slice {
    check {$orientations eq {MY R0 MY R0}} "SRAMs west to east in facing pairs ($orientations)"
    check {[lsort -unique [lmap inst $ordered {[$inst getBBox] yMin}]] eq [$core yMin]} \
      "SRAMs flush with the south core edge"
    foreach {west east} $ordered {
      set width [gap $west $east]
      check {$width >= 10.0 && $width <= 12.0} [format "SRAM channel %.2f um (10 to 12)" $width]
    }
  }
  gunzburg_atr {
    set names [lmap inst $ordered {$inst getName}]
    check {$names eq {u_slice0 u_slice1 u_crossbar u_slice2 u_slice3}} "partitions west to east ($names)"
    check {$orientations eq {R0 R0 R0 MY MY}} "partition orientations ($orientations)"
    set west_edge [um [[[lindex $ordered 0] getBBox] xMin]]
    check {abs($west_edge - $slice_west) < 0.5} "u_slice0 at x $west_edge (plan $slice_west)"
    foreach west [lrange $ordered 0 end-1] east [lrange $ordered 1 end] {
      set width [gap $west $east]
      check {$width > 0 && $width <= 12.0} [format "channel %s to %s %.2f um (at most 12)" \
        [$west getName] [$east getName] $width]
    }
  }
}
foreach inst $macros {
  check {[$inst getPlacementStatus] in {FIRM LOCKED}} "[$inst getName] is fixed"
}

# Scan chains: from each scan_in through SI and QN (or a lockup latch) to the
# scan_out port or the next level. Buffers that repair put on a chain net are
# followed, and every step must have exactly one scan sink.
proc chain_sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {$pin eq "SI" && [string match SDF* $master]} {
      lappend found [list flop [[$inst findITerm QN] getNet] "flops on [clock_port $inst]"]
    } elseif {$pin eq "D" && [regexp {^D[LH]L} $master]} {
      lappend found [list latch [[$inst findITerm Q] getNet] latch]
    } elseif {[$inst isBlock] && [regexp {^scan_in(\[\d+\])$} $pin -> bit]} {
      lappend found [list level [[$inst findITerm scan_out$bit] getNet] [$inst getName]]
    } elseif {$pin eq "A" && [regexp {^(BUF|HB)} $master]} {
      lappend found {*}[chain_sinks [[$inst findITerm Y] getNet]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list end [$bterm getName]]
    }
  }
  return $found
}

# The port that clocks a flop, back through buffers and clock gates
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "no port"
    }
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set net [[$inst findITerm $input] getNet]
  }
  return [expr {$net eq "NULL" ? "no port" : [[lindex [$net getBTerms] 0] getName]}]
}

# The top's chains thread the partitions west to east and then its own
# segment, so that each leaves through a core_clk flop near the east-edge
# scan_out pins: scan_in, the partitions, an entry latch, core_clk flops out to the west, where
# the chain holds any axi_clk flops between two lockup latches, core_clk flops
# back to the east, scan_out.
set top_order {^u_slice0, u_slice1, u_crossbar, u_slice2, u_slice3, latch, (flops on clk, latch, flops on aclk, latch, )?flops on clk$}
set on_chain 0
set chains 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
  set net [$bterm getNet]
  set length 0
  set ends "nothing"
  set order {}
  set last ""
  while {$net ne "NULL"} {
    set sinks [chain_sinks $net]
    if {[llength $sinks] != 1} {
      set ends "[llength $sinks] sinks on [$net getName]"
      break
    }
    lassign [lindex $sinks 0] kind next element
    if {$kind eq "end"} {
      set ends $next
      incr chains
      break
    }
    if {$kind ne "flop" || $element ne [lindex $order end]} {
      lappend order $element
    }
    if {$kind eq "flop"} {
      incr length
    }
    set last [expr {$kind eq "level" ? $element : $kind}]
    set net $next
  }
  check {![string match "* sinks *" $ends] && $ends ne "nothing"} "chain $index ends at $ends after $length own flops"
  if {$level eq "gunzburg_atr"} {
    check {[regexp $top_order [join $order {, }]]} "chain $index threads [join $order {, }]"
    check {$last eq "flop"} "chain $index leaves through a flop, not a latch ($last before $ends)"
  }
  incr on_chain $length
}
set scan_flops [llength [lsearch -all -inline -glob [lmap inst [$block getInsts] {[$inst getMaster] getName}] SDF*]]
set plain_flops [llength [lsearch -all -inline -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF}]]
check {$chains == $chains_expected} "$chains scan chains (plan $chains_expected)"
check {$on_chain == $scan_flops} "$on_chain of $scan_flops scan flops on a chain"
check {$plain_flops == 0} "no flop without scan ($plain_flops)"

# Every scan flop's SE reaches the scan_enable port, through buffers only
# The top's tree with the port and repair buffers is eight buffers deep, so the
# walk stops only at 64, against a loop of buffers.
proc from_scan_enable {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return 0 }
    if {[lsearch [lmap bterm [$net getBTerms] {$bterm getName}] scan_enable] >= 0} { return 1 }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver [$pin getInst] }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} { return 0 }
    set iterm [$driver findITerm A]
  }
  return 0
}
set stray 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![from_scan_enable [$inst findITerm SE]]} {
    incr stray
  }
}
check {$stray == 0} "every scan flop enabled from scan_enable ($stray not)"

# Routing layers
set top [lindex $routing_layers end]
check {$top eq $top_layer($level)} "signal routing up to $top (plan $top_layer($level))"
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  set layers [lsort -unique [lmap pin [$bterm getBPins] {[[lindex [$pin getBoxes] 0] getTechLayer] getName}]]
  if {$level ne "gunzburg_atr"} {
    check {$layers eq {M5}} "[$bterm getName] pins on M5 straps ($layers)"
  }
}

puts "$failures failed"
if {$failures} {
  exit 1
}
