# Top clock structure
# core_clk runs unloaded on our own trunk from the west edge to the die centre
# and the builder grows the tree below it. Every branch, partition pin and the
# axi_clk root then gets delay buffers up to one insertion delay, since the
# builder's branches reach the bands and channels by ways of different length.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_$vt_tag]
set trunk_spacing 100.0
set trunk_y [expr {round(($core_margin + 5 * 0.27) * $micron)}]

# Partition clock pins
# They stay off the tree while it is built: the builder gave the clock gates
# the partitions' insertion delay but the other registers none, 600 ps apart.
set partition_clocks {}
set partition_drivers {}
foreach inst [concat [instances_of ring_slice] [instances_of raster_crossbar]] {
  set pin [$inst findITerm clk]
  lappend partition_clocks $pin
  $pin disconnect
}

# Trunk
# The builder gets no list of nets: it passes over each trunk net, which has
# one sink, and balances the clock gates' branches against the ungated
# registers below the trunk's end. Given the nets by name, it built each
# gate's branch alone, and the gated registers came 233 ps before the others.
set clock_net [[$block findBTerm clk] getNet]
set sinks [$clock_net getITerms]
lassign [ord::get_die_area] die_left die_bottom die_right die_top
set centre [expr {($die_left + $die_right) / 2}]
set trunk_buffers [expr {int(ceil($centre / $trunk_spacing))}]

# The first buffer stands at the pin, so that the port's driver sees no long
# wire: on aclk such a wire read 54 ps more at FF on the flow's global route
# than on the route that the balance measured. The trunk's nets must not take
# their buffers' names: the extracted parasitics then name a net's inner nodes
# like the buffer's pins, which the timer cannot find, and the trunk read as
# having no wires, 186 ps early at SS.
set core_west [[$block getCoreArea] xMin]
set previous $clock_net
for {set index 0} {$index <= $trunk_buffers} {incr index} {
  set buffer [odb::dbInst_create $block $trunk_master core_clk_trunk_$index]
  $buffer setLocation [expr {round($core_west + ($centre * $micron - $core_west) * $index / $trunk_buffers)}] $trunk_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  set previous [odb::dbNet_create $block core_clk_trunk_${index}_out]
  [$buffer findITerm Y] connect $previous
}
foreach sink $sinks {
  $sink disconnect
  $sink connect $previous
}

puts "core_clk trunk: [expr {$trunk_buffers + 1}] buffers from the pin to x [format %.1f $centre] um"

# The builder places its buffers as if the partitions were not there, and the
# legalizer moves them to the nearest rows. Routed round the partitions, as by
# default, its branches wandered between the bands and the channels, and
# clocked the top's registers 490 ps apart at SS, against 215 ps this way.
set clock_tree_args -no_obstruction_aware

# Parasitics for the balance
# The trees are measured on global routes, since their branches cross the
# partitions to the channels and the north band by routes that a placement
# estimate does not see: on the routes the gated registers came 75 ps after
# the others, where the estimate had balanced them. Each measure legalizes
# what went in and routes it. An incremental route may keep overflow: after
# 272 padding buffers one stopped with GRT-0116 and left no routes to measure.
proc route_for_timing {} {
  detailed_placement
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
  global_route -start_incremental
}

# Clock arrival of every register of a clock, in ps, at each corner: the mean
# of its early and late arrival. The partitions are left out, and so are the
# scan latches, which take the falling edge or follow their chain.
proc register_arrivals {clock} {
  set found {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[regexp {^D[HL]L} [[$inst getMaster] getName]]} continue
    dict set found [$inst getName] [lmap corner {slow fast} {expr {[dict get $corners $corner] * 1e12}}]
  }
  return $found
}

proc mean_arrival {arrivals {names {}}} {
  if {![llength $names]} {
    set names [dict keys $arrivals]
  }
  set means {}
  foreach index {0 1} {
    set times [lmap name $names {lindex [dict get $arrivals $name] $index}]
    lappend means [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  return $means
}

# Clock arrival at a pin, as above
proc pin_arrival {pin_name clock} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise 1]
  return [lmap corner {slow fast} {expr {[dict get $times $clock $corner] * 1e12}}]
}

# Insertion delay of a partition's view: the mean of its earliest and latest
# register, rising, in ps
proc view_insertion {master corner} {
  set variable [expr {$corner eq "slow" ? "FLOW_LIBS" : "FLOW_FAST_LIBS"}]
  set path [lsearch -inline -glob $::env($variable) "*/${master}_$corner.lib"]
  set channel [open $path]
  set text [read $channel]
  close $channel
  set values {}
  foreach kind {min max} {
    set start [string first "timing_type : ${kind}_clock_tree_path;" $text]
    set at [string first "values(\"" $text $start]
    if {$start < 0 || $at < 0} {
      error "$path has no $kind clock tree path"
    }
    set first [expr {$at + 8}]
    lappend values [string range $text $first [expr {[string first "\"" $text $first] - 1}]]
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2}]
}

# One buffer in front of the given pins, at a location in dbu
proc buffer_in_front {iterms name x y {master ""}} {
  if {$master eq ""} {
    set master BUFx4_ASAP7_75t_$::vt_tag
  }
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[lindex $iterms 0] getNet]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm Y] connect $net
  return $buffer
}

# Delay of buffers on a clock, slow and fast, in ps
proc buffer_delay {buffers clock} {
  set delays [lmap buffer $buffers {
    set name [$buffer getName]
    lmap output [pin_arrival $name/Y $clock] input [pin_arrival $name/A $clock] {expr {$output - $input}}
  }]
  return [lmap index {0 1} {expr {[tcl::mathop::+ {*}[lmap delay $delays {lindex $delay $index}]] / [llength $delays]}}]
}

# Delay buffers in front of the given pins until what the measure returns (in
# ps, slow and fast) meets the targets at both corners. The delay of an RVT
# BUFx2 grows about 1.78 times from FF to SS and that of an SLVT BUFx12 about
# 1.46 times, and a tree with its wires lies between, so a mix of the two
# meets both corners. Each round solves for the count of each with the delays
# that those in place measure (the library's at first), and adds at most as
# many as are in, since a buffer also unloads the net ahead of it.
set delay_cells {BUFx2_ASAP7_75t_R BUFx12_ASAP7_75t_SL}
set delay_estimates {{28.0 16.0} {21.0 14.0}}
proc delay_to {iterms prefix x y clock targets measure} {
  set inserted {}
  for {set round 0} {$round < 16} {incr round} {
    route_for_timing
    lassign [lmap target $targets now [uplevel #0 $measure] {expr {$target - $now}}] slow fast
    lassign [lmap cell $::delay_cells estimate $::delay_estimates {
      expr {[dict exists $inserted $cell] ? [buffer_delay [dict get $inserted $cell] $clock] : $estimate}
    }] steep flat
    lassign $steep steep_slow steep_fast
    lassign $flat flat_slow flat_fast

    # Counts that meet both corners, or the one cell that comes nearest
    set determinant [expr {$steep_slow * $flat_fast - $flat_slow * $steep_fast}]
    set steep [expr {($slow * $flat_fast - $flat_slow * $fast) / $determinant}]
    set flat [expr {($steep_slow * $fast - $slow * $steep_fast) / $determinant}]
    if {$steep < 0} {
      lassign [list 0 [expr {($slow + $fast) / ($flat_slow + $flat_fast)}]] steep flat
    } elseif {$flat < 0} {
      lassign [list [expr {($slow + $fast) / ($steep_slow + $steep_fast)}] 0] steep flat
    }
    set limit [expr {max(2.0, [llength [concat {*}[dict values $inserted]]])}]
    set scale [expr {min(1.0, $limit / max(1.0, $steep + $flat))}]
    set counts [lmap count [list $steep $flat] {expr {max(0, round($count * $scale))}}]
    puts [format "%s: misses %.1f and %.1f ps, adding %d and %d" $prefix $slow $fast {*}$counts]
    if {[tcl::mathop::+ {*}$counts] == 0} break
    foreach cell $::delay_cells count $counts {
      for {set index 0} {$index < $count} {incr index} {
        set name ${prefix}_[llength [concat {*}[dict values $inserted]]]
        dict lappend inserted $cell [buffer_in_front $iterms $name $x $y $cell]
      }
    }
  }
  return [llength [concat {*}[dict values $inserted]]]
}

# Register trees
# The builder balances the clock gates' branches, but its branches reach the
# bands and channels round the partitions by ways of different length. Each
# branch whose latest register is early gets delay buffers in front, so that
# its latest register meets the latest of all, the highest branch that can
# take them first. The first round counts buffers of an assumed delay and
# rounds down, the next ones take the delay that those buffers measured.
proc tree_loads {net} {
  lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}

proc tree_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

# Earliest and latest register below an input pin of the tree, slow then fast
proc tree_span {iterm arrivals} {
  set inst [$iterm getInst]
  if {[dict exists $arrivals [$inst getName]]} {
    lassign [dict get $arrivals [$inst getName]] slow fast
    return [list $slow $slow $fast $fast]
  }
  set net [tree_output $inst]
  if {![regexp {^(BUF|INV|HB|ICG)} [[$inst getMaster] getName]] || $net eq ""} {
    return {}
  }
  set spans {}
  foreach load [tree_loads $net] {
    set span [tree_span $load $arrivals]
    if {[llength $span]} {
      lappend spans $span
    }
  }
  if {![llength $spans]} {
    return {}
  }
  set found {}
  foreach index {0 1 2 3} extreme {min max min max} {
    lappend found [tcl::mathfunc::$extreme {*}[lmap span $spans {lindex $span $index}]]
  }
  return $found
}

proc pad_tree {net clock targets steps arrivals rounding} {
  set added 0
  foreach load [tree_loads $net] {
    set span [tree_span $load $arrivals]
    if {![llength $span]} continue
    lassign $span slow_early slow_late fast_early fast_late
    lassign $targets slow_target fast_target
    set count [expr {max(0, int($rounding + ($slow_target - $slow_late + $fast_target - $fast_late) / [tcl::mathop::+ {*}$steps]))}]
    lassign [$load getAvgXY] found x y
    for {set index 0} {$index < $count} {incr index} {
      lappend ::pad_buffers($clock) [buffer_in_front [list $load] ${clock}_pad_[llength $::pad_buffers($clock)] $x $y]
      incr added
    }
    set inst [$load getInst]
    if {$slow_late - $slow_early > $::pad_tolerance && ![dict exists $arrivals [$inst getName]]} {
      set shifted [lmap target $targets step $steps {expr {$target - $count * $step}}]
      incr added [pad_tree [tree_output $inst] $clock $shifted $steps $arrivals $rounding]
    }
  }
  return $added
}

set pad_tolerance 10.0
proc balance_tree {clock root} {
  route_for_timing
  set arrivals [register_arrivals $clock]
  set targets [lmap index {0 1} {tcl::mathfunc::max {*}[lmap times [dict values $arrivals] {lindex $times $index}]}]
  puts [format "%s registers: mean %.1f ps slow, %.1f ps fast, latest %.1f and %.1f" \
    $clock {*}[mean_arrival $arrivals] {*}$targets]

  set ::pad_buffers($clock) {}
  set steps {30.0 17.0}
  set rounding 0.0
  for {set round 1} {$round <= 4} {incr round} {
    set added [pad_tree $root $clock $targets $steps $arrivals $rounding]
    if {!$added} break
    route_for_timing
    set arrivals [register_arrivals $clock]
    set steps [buffer_delay [lrange $::pad_buffers($clock) 0 99] $clock]
    set rounding 0.5
    puts [format "%s padding round %d: %d buffers, mean %.1f ps slow, %.1f ps fast, buffer %.1f and %.1f ps" \
      $clock $round $added {*}[mean_arrival $arrivals] {*}$steps]
  }
}

# Partition clock pins
# Each pin taps the trunk buffer nearest in x through a buffer beside it, so
# that the pin's 24 fF never load the trunk, through repeaters as strong as
# the trunk's at most 80 um apart, and a last one at the pin. The taps go in
# before the register tree is measured. Each pin then gets delay buffers ahead
# of its last repeater until its arrival plus its view's insertion delay
# meets the top registers' mean at both corners. Where a pin cannot be early
# enough, the register tree is delayed at its root.
proc tap_partitions {} {
  set block [ord::get_db_block]
  foreach pin $::partition_clocks {
    set name [[$pin getInst] getName]
    lassign [$pin getAvgXY] found pin_x pin_y
    set best ""
    for {set index 1} {$index <= $::trunk_buffers} {incr index} {
      lassign [[$block findInst core_clk_trunk_$index] getLocation] x y
      if {$best eq "" || abs($x - $pin_x) < abs($best_x - $pin_x)} {
        set best $index
        set best_x $x
        set best_y $y
      }
    }
    $pin connect [$block findNet core_clk_trunk_${best}_out]
    set length [expr {(abs($best_x - $pin_x) + abs($best_y - $pin_y)) / double($::micron)}]
    set repeaters [expr {int($length / 80.0) + 1}]
    for {set index $repeaters} {$index >= 0} {incr index -1} {
      set fraction [expr {1.0 - double($index) / $repeaters}]
      set repeater [buffer_in_front [list $pin] ${name}_clock_repeater_$index \
        [expr {$best_x + $fraction * ($pin_x - $best_x)}] [expr {$best_y + $fraction * ($pin_y - $best_y)}] \
        BUFx12_ASAP7_75t_$::vt_tag]
      if {$index == 0} {
        dict set ::partition_drivers $pin [$repeater findITerm A]
      }
    }
  }
}

proc balance_partitions {} {
  set block [ord::get_db_block]
  set roots [tree_loads [$block findNet core_clk_trunk_${::trunk_buffers}_out]]
  set roots [lmap iterm $roots {expr {[string match *_clock_repeater_* [[$iterm getInst] getName]] ? [continue] : $iterm}}]
  route_for_timing

  # The root delay that the latest partition needs
  set means [mean_arrival [register_arrivals core_clk]]
  set deficit {0.0 0.0}
  foreach pin $::partition_clocks {
    set inst [$pin getInst]
    set arrival [pin_arrival [$inst getName]/clk core_clk]
    set deficit [lmap corner {slow fast} mean $means now $arrival lack $deficit {
      expr {max($lack, $now + [view_insertion [[$inst getMaster] getName] $corner] - $mean)}
    }]
  }
  lassign [[lindex $roots 0] getAvgXY] found root_x root_y
  set root_buffers [delay_to $roots core_clk_root_delay $root_x $root_y core_clk \
    [lmap mean $means lack $deficit {expr {$mean + $lack}}] {mean_arrival [register_arrivals core_clk]}]
  set means [mean_arrival [register_arrivals core_clk]]
  puts [format "core_clk registers: mean %.1f ps slow, %.1f ps fast, after %d root delay buffers" \
    {*}$means $root_buffers]

  # Delay on each pin
  foreach pin $::partition_clocks {
    set inst [$pin getInst]
    set name [$inst getName]/clk
    set targets [lmap corner {slow fast} mean $means {
      expr {$mean - [view_insertion [[$inst getMaster] getName] $corner]}
    }]
    lassign [$pin getAvgXY] found pin_x pin_y
    set added [delay_to [list [dict get $::partition_drivers $pin]] [string map {/ _} $name]_delay \
      $pin_x $pin_y core_clk $targets [list pin_arrival $name core_clk]]
    puts [format "%s: %d delay buffers, arrival %.1f ps slow, %.1f ps fast (targets %.1f and %.1f)" \
      $name $added {*}[pin_arrival $name core_clk] {*}$targets]
  }
}

# axi_clk against core_clk
# The AXI registers cross to core_clk registers of the register file and the
# configuration stations. axi_clk gets a buffer at its pin, like core_clk's
# trunk, and its tree is padded like core_clk's, then delayed at its root
# until its crossing registers' mean meets core_clk's at the other ends.
proc crossing_registers {} {
  set core [register_arrivals core_clk]
  set axi {}
  set other {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] axi_clk] {
    set cell [$pin instance]
    set reached [get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] -endpoints_only -flat]
    set data [get_pins -quiet -of_objects $cell -filter "lib_pin_name == D"]
    if {[llength $data]} {
      lappend reached {*}[get_fanin -to $data -startpoints_only -flat]
    }
    foreach end $reached {
      set end_cell [get_cells -quiet -of_objects $end]
      if {![llength $end_cell] || [get_property $end lib_pin_name] in {SI SE}} continue
      set name [[sta::sta_to_db_inst $end_cell] getName]
      if {[dict exists $core $name]} {
        dict set axi [[sta::sta_to_db_inst $cell] getName] 1
        dict set other $name 1
      }
    }
  }
  return [list [dict keys $axi] [dict keys $other]]
}

proc balance_axi {} {
  set block [ord::get_db_block]
  set root [[$block findBTerm aclk] getNet]
  set box [lindex [[lindex [[$block findBTerm aclk] getBPins] 0] getBoxes] 0]
  set entry [buffer_in_front [tree_loads $root] axi_clk_entry [[$block getCoreArea] xMin] [$box yMin] \
    BUFx12_ASAP7_75t_$::vt_tag]
  set root [[$entry findITerm Y] getNet]
  balance_tree axi_clk $root
  lassign [crossing_registers] axi core
  set targets [mean_arrival [register_arrivals core_clk] $core]
  set gaps [lmap target $targets now [mean_arrival [register_arrivals axi_clk] $axi] {expr {$target - $now}}]
  puts [format "axi_clk: %d registers cross to %d core_clk registers, core_clk minus axi_clk %.1f ps slow, %.1f ps fast" \
    [llength $axi] [llength $core] {*}$gaps]

  set roots [tree_loads $root]
  lassign [[lindex $roots 0] getAvgXY] found x y
  set added [delay_to $roots axi_clk_delay $x $y axi_clk $targets \
    [list apply {{names} {mean_arrival [register_arrivals axi_clk] $names}} $axi]]
  set gaps [lmap target $targets now [mean_arrival [register_arrivals axi_clk] $axi] {expr {$target - $now}}]
  puts [format "axi_clk: %d delay buffers, core_clk minus axi_clk %.1f ps slow, %.1f ps fast" $added {*}$gaps]
}

# Every buffer and gate of a tree stays where it was measured: the hold
# buffers that repair adds later pushed unfixed clock buffers up to 53 um
# away, and axi_clk came 100 ps late on the global route.
proc freeze_tree {net} {
  foreach load [tree_loads $net] {
    set inst [$load getInst]
    set output [tree_output $inst]
    if {[regexp {^(BUF|INV|HB|ICG)} [[$inst getMaster] getName]] && [$inst getPlacementStatus] ne "FIRM"} {
      $inst setPlacementStatus FIRM
      if {$output ne ""} {
        freeze_tree $output
      }
    }
  }
}

proc balance_clocks {} {
  tap_partitions
  detailed_placement
  set layers [join $::routing_layers -]
  set_routing_layers -signal $layers -clock $layers
  set_global_routing_layer_adjustment $layers 0.25
  global_route -congestion_iterations 50 -allow_congestion
  global_route -start_incremental

  balance_tree core_clk [[ord::get_db_block] findNet core_clk_trunk_${::trunk_buffers}_out]
  balance_partitions
  balance_axi
  route_for_timing
  global_route -end_incremental -allow_congestion
  set block [ord::get_db_block]
  foreach port {clk aclk} {
    freeze_tree [[$block findBTerm $port] getNet]
  }

  # The stage repairs on placement estimates. Its routes go, since the repairs
  # change the nets and the global route stage routes them all again. Its
  # clock wires are estimated as the platform does, not as M5: on that
  # estimate the balanced axi_clk read 114 ps late against core_clk, on the
  # platform's 4 ps, as on the routes.
  foreach net [$block getNets] {
    $net clearGuides
  }
  source $::platform/setRC.tcl
}
