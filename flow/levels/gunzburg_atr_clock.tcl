# Top clock structure
# core_clk runs unloaded on its own trunk from the west pin to the die centre,
# then in branches of equal length east and west along the south band, with
# risers up the west region and the channels to the north band. axi_clk runs
# from its pin along the north band. Every partition clock pin, clock gate and
# cluster of top registers hangs on a tap buffer of its own, and the tree
# builder grows local trees below the taps only.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set node_master BUFx12_ASAP7_75t_$vt_tag
set tap_master BUFx4_ASAP7_75t_$vt_tag
set node_spacing 100.0
set riser_spacing 65.0
set cluster_span 40.0

# Floorplan
set core [$block getCoreArea]
set core_west [$core xMin]
set core_east [$core xMax]
set core_south [$core yMin]
set core_north [$core yMax]
set halo [expr {round($macro_halo * $micron)}]
set row [[[lindex [$block getRows] 0] getSite] getHeight]
set partitions [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
  [concat [instances_of ring_slice] [instances_of raster_crossbar]]]
set south_top [expr {[tcl::mathfunc::min {*}[lmap inst $partitions {[$inst getBBox] yMin}]] - $halo}]
set north_bottom [expr {[tcl::mathfunc::max {*}[lmap inst $partitions {[$inst getBBox] yMax}]] + $halo}]
set trunk_y [expr {$core_south + 5 * $row}]
set branch_y [expr {$south_top - 12 * $row}]
set north_y [expr {($north_bottom + $core_north) / 2}]
lassign [ord::get_die_area] die_left die_bottom die_right die_top
set centre [expr {round(($die_left + $die_right) / 2 * $micron)}]

# Columns free of partitions from the south band to the north band: the west
# region and the channels
set columns {}
set west $core_west
foreach inst $partitions {
  set box [$inst getBBox]
  if {[$box xMin] - $halo - $west > 4 * $micron} {
    lappend columns [list $west [expr {[$box xMin] - $halo}]]
  }
  set west [expr {[$box xMax] + $halo}]
}
if {$core_east - $west > 4 * $micron} {
  lappend columns [list $west $core_east]
}

# Clock nets
# The distribution's nets get double spacing on every layer and are routed on
# M6 and M7 (clock_routing_layers), which leaves the local trees' nets, whose
# sinks are registers, on the signal layers.
set clock_rule [odb::dbTechNonDefaultRule_create $block top_clock]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set layer_rule [odb::dbTechLayerRule_create $clock_rule $layer]
  $layer_rule setWidth [$layer getWidth]
  $layer_rule setSpacing [expr {2 * [$layer getSpacing]}]
}

# One buffer at a location in dbu, its input on the given net. Its output net
# must not take the buffer's name: the extracted parasitics would then name
# the net's inner nodes like the buffer's pins, which the timer cannot find.
proc clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $inst
}

proc output_net {inst} {
  [$inst findITerm Y] getNet
}

# Distribution buffer: its output net is long and gets the rule
proc node_buffer {name x y input} {
  set inst [clock_buffer $name $::node_master $x $y $input]
  [output_net $inst] setNonDefaultRule $::clock_rule
  return $inst
}

# Partition clock pins
# They stay off the tree builder's nets, which would give them no insertion
# delay of their own.
set partition_clocks {}
foreach inst $partitions {
  set pin [$inst findITerm clk]
  lappend partition_clocks $pin
  $pin disconnect
}

# Lockup latches at the far end of their links
# Stitching puts the latch that closes a clock group beside the group's last
# flop, and the next group often starts across the register file. In run
# t28's global route chain 3's latch stood at x 558 um, 544 um from the next
# flop, and that link missed setup by 210 ps in the latch's half cycle. Each
# latch moves beside its next flop, and the buffers of its link now lead into
# it, so that the long wire takes the full cycle from the group's last flop.
foreach latch [instances_of DLL*] {
  set output [[$latch findITerm Q] getNet]
  set net $output
  set link {}
  while 1 {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1 || [llength [$net getBTerms]]} {
      error "[$latch getName]: its link [$net getName] has [llength $loads] loads and [llength [$net getBTerms]] ports"
    }
    set flop_input [lindex $loads 0]
    set next [$flop_input getInst]
    if {![string match BUF* [[$next getMaster] getName]]} break
    lappend link $next
    set net [[$next findITerm Y] getNet]
  }
  if {![string match SDF* [[$next getMaster] getName]]} {
    error "[$latch getName]: its link ends at [$next getName], not a scan flop"
  }
  if {[llength $link]} {
    set latch_input [$latch findITerm D]
    set link_input [[lindex $link 0] findITerm A]
    set chain_net [$latch_input getNet]
    $latch_input disconnect
    $link_input disconnect
    $link_input connect $chain_net
    $flop_input disconnect
    $latch_input connect $net
    $flop_input connect $output
  }
  lassign [$latch getLocation] old_x old_y
  $latch setLocation {*}[$next getLocation]
  puts "[$latch getName]: moved [format %.1f [expr {(abs([lindex [$next getLocation] 0] - $old_x) + abs([lindex [$next getLocation] 1] - $old_y)) / double($micron)}]] um to [$next getName], after [llength $link] buffers"
}

# core_clk trunk
# The first buffer stands at the pin, so that the port's driver sees no long
# wire, and the last one at the die centre.
set clock_net [[$block findBTerm clk] getNet]
$clock_net setSigType CLOCK
set core_sinks [$clock_net getITerms]
foreach sink $core_sinks {
  $sink disconnect
}
set trunk_buffers [expr {int(ceil(($centre - $core_west) / ($node_spacing * $micron)))}]
set previous $clock_net
for {set index 0} {$index <= $trunk_buffers} {incr index} {
  set x [expr {$core_west + ($centre - $core_west) * $index / $trunk_buffers}]
  set previous [output_net [node_buffer core_clk_trunk_$index $x $trunk_y $previous]]
}
puts "core_clk trunk: [expr {$trunk_buffers + 1}] buffers from the pin to x [format %.1f [expr {$centre / double($micron)}]] um"

# Slots
# A slot is a buffer whose output net is short, so that delay buffers can go
# in front of its loads without changing a long net. The balance fills the
# slots from the root down. Each node of the distribution has a line buffer,
# which drives the next node, and beside it a slot and a feed buffer, whose
# output net reaches the node's taps.
set slots {}
proc feed_of {node} {
  if {![dict exists $::feeds $node]} {
    lassign [$node getLocation] x y
    set name [$node getName]
    set slot [clock_buffer ${name}_slot $::tap_master [expr {$x + 2 * $::row}] $y [output_net $node]]
    lappend ::slots [list ${name}_slot $slot shared]
    dict set ::feeds $node [node_buffer ${name}_feed [expr {$x + 4 * $::row}] $y [output_net $slot]]
  }
  return [output_net [dict get $::feeds $node]]
}
set feeds {}

# core_clk branches
# A slot beside the trunk's end holds the delay that every sink below it
# shares. The west branch ends in the middle of the west region, and the east
# one as far from the centre.
set trunk_end [$block findInst core_clk_trunk_$trunk_buffers]
set root [clock_buffer core_clk_root $tap_master [expr {$centre + 2 * $row}] $trunk_y [output_net $trunk_end]]
lappend slots [list core_clk_root $root shared]
set branch_root [node_buffer core_clk_branch [expr {$centre + 4 * $row}] $branch_y [output_net $root]]

set west_end [expr {([lindex $columns 0 0] + [lindex $columns 0 1]) / 2}]
set branch_nodes [expr {int(ceil(($centre - $west_end) / ($node_spacing * $micron)))}]
set branch_step [expr {($centre - $west_end) / double($branch_nodes)}]
set line_nodes {}
foreach {side sign} {west -1 east 1} {
  set previous [output_net $branch_root]
  for {set index 1} {$index <= $branch_nodes} {incr index} {
    set node [node_buffer core_clk_${side}_$index [expr {$centre + $sign * $index * $branch_step}] $branch_y $previous]
    lappend line_nodes $node
    set previous [output_net $node]
  }
}

# Risers up every column to the north band, each hung on the branch node
# nearest in x
proc nearest {nodes x y} {
  set best ""
  foreach node $nodes {
    lassign [$node getLocation] node_x node_y
    set distance [expr {abs($node_x - $x) + abs($node_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $node
      set best_distance $distance
    }
  }
  return $best
}

set riser_nodes {}
set top_nodes {}
foreach column $columns {
  set x [expr {([lindex $column 0] + [lindex $column 1]) / 2 - 2 * $row}]
  set count [expr {int(ceil(($north_y - $branch_y) / ($riser_spacing * $micron)))}]
  set previous [output_net [nearest $line_nodes $x $branch_y]]
  for {set index 0} {$index <= $count} {incr index} {
    set y [expr {$branch_y + ($north_y - $branch_y) * $index / $count}]
    set node [node_buffer core_clk_riser_[expr {round($x / $micron)}]_$index $x $y $previous]
    lappend riser_nodes $node
    set previous [output_net $node]
  }
  lappend top_nodes $node
}

# Taps
# Each clock gate gets a tap of its own. The other sinks join the nearest node
# (in the south band a branch node, in a column or the north band a riser
# node), and a gate's registers join the gate. Each group is cut into
# clusters at most cluster_span long on both sides, each with a tap at its
# centre. The builder's own tree over a station's 133 gated registers, spread
# along a channel and the south band, had leaves up to 80 um from their
# registers and 196 ps of clock pin slew at TT (run t13).
proc sink_node {iterm line riser top} {
  lassign [$iterm getAvgXY] found x y
  if {$y < $::south_top} {
    return [nearest $line $x $y]
  }
  if {$y > $::north_bottom} {
    return [nearest $top $x $y]
  }
  return [nearest $riser $x $y]
}

proc tap {name x y input loads {kind tap}} {
  set buffer [clock_buffer $name $::tap_master $x $y $input]
  foreach load $loads {
    $load disconnect
    $load connect [output_net $buffer]
  }
  lappend ::slots [list $name $buffer $kind]
  return $buffer
}

# Members {x y iterm} cut into pieces at most cluster_span long in x, then in y
proc cut_clusters {members} {
  set pieces [list $members]
  foreach axis {0 1} {
    set cut {}
    foreach piece $pieces {
      set start ""
      set current {}
      foreach member [lsort -real -index $axis $piece] {
        if {$start ne "" && [lindex $member $axis] - $start > $::cluster_span * $::micron} {
          lappend cut $current
          set current {}
          set start ""
        }
        if {$start eq ""} {
          set start [lindex $member $axis]
        }
        lappend current $member
      }
      lappend cut $current
    }
    set pieces $cut
  }
  return $pieces
}

proc build_taps {clock sinks line riser top} {
  set groups {}
  set gates 0
  foreach sink $sinks {
    set node [sink_node $sink $line $riser $top]
    lassign [$sink getAvgXY] found x y
    if {[string match ICG* [[[$sink getInst] getMaster] getName]]} {
      tap ${clock}_gate_tap_$gates $x $y [feed_of $node] [list $sink] shared
      incr gates
    } else {
      dict lappend groups $node [list $x $y $sink]
    }
  }

  # Gated registers, below the taps of this clock's gates. A BUFx12 beside
  # the gate drives the taps, since an ICGx1 driving them read up to 109 ps
  # late on the global routes.
  foreach inst [instances_of ICG*] {
    set gated [[$inst findITerm GCLK] getNet]
    set input [[$inst findITerm CLK] getNet]
    if {$gated eq "NULL" || $input eq "NULL"} continue
    if {![llength [lmap iterm [$input getITerms] {
      expr {[string match ${clock}_gate_tap_* [[$iterm getInst] getName]] ? $iterm : [continue]}
    }]]} continue
    set loads [lmap iterm [$gated getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    lassign [$inst getLocation] x y
    set feed [node_buffer ${clock}_gated_feed_[incr ::gated_feeds] $x [expr {$y + 4 * $::row}] $gated]
    foreach load $loads {
      lassign [$load getAvgXY] found x y
      dict lappend groups [output_net $feed] [list $x $y $load]
    }
  }

  set clusters 0
  set tap_nets {}
  dict for {source members} $groups {
    set input [expr {[string match *dbNet $source] ? $source : [feed_of $source]}]
    foreach cluster [cut_clusters $members] {
      set count [llength $cluster]
      set x [expr {[tcl::mathop::+ {*}[lmap entry $cluster {lindex $entry 0}]] / $count}]
      set y [expr {[tcl::mathop::+ {*}[lmap entry $cluster {lindex $entry 1}]] / $count}]
      set buffer [tap ${clock}_tap_$clusters $x $y $input [lmap entry $cluster {lindex $entry 2}]]
      lappend tap_nets [[output_net $buffer] getName]
      incr clusters
    }
  }
  puts "$clock: $clusters register clusters and $gates clock gates on taps"
  return $tap_nets
}
set gated_feeds 0
set tap_nets [build_taps core_clk $core_sinks $line_nodes $riser_nodes $top_nodes]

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

# Partition taps hang on the branch node nearest their pin, ahead of its
# feed's slot, since a partition's own tree holds much of its insertion delay.
# A BUFx12 beside the tap drives the pin: with a BUFx2 delay buffer last,
# slice 0's pin read 113 ps of slew at TT (run t13).
# The partition with the largest insertion delay sets the target, so it taps
# the trunk's end, ahead of the root's slot, which can then hold the delay
# that every other sink shares.
set deepest [lindex [lsort -real -decreasing -index 1 [lmap pin $partition_clocks {
  list $pin [view_insertion [[[$pin getInst] getMaster] getName] slow]
}]] 0 0]
foreach pin $partition_clocks {
  lassign [$pin getAvgXY] found x y
  set node [expr {$pin eq $deepest ? $trunk_end : [nearest $line_nodes $x $y]}]
  set name [[$pin getInst] getName]_clock_tap
  set buffer [clock_buffer $name $tap_master $x [expr {$y - 4 * $row}] [output_net $node]]
  lappend slots [list $name $buffer tap]
  set driver [clock_buffer [[$pin getInst] getName]_clock_driver $node_master $x [expr {$y - 8 * $row}] [output_net $buffer]]
  $pin connect [output_net $driver]
}

# axi_clk from its pin along the north band
set axi_net [[$block findBTerm aclk] getNet]
$axi_net setSigType CLOCK
set axi_sinks [$axi_net getITerms]
foreach sink $axi_sinks {
  $sink disconnect
}
set axi_entry [node_buffer axi_clk_entry $core_west $north_y $axi_net]
set axi_root [node_buffer axi_clk_root [expr {$core_west + 2 * $row}] $north_y [output_net $axi_entry]]
lappend slots [list axi_clk_entry $axi_entry shared]
set axi_east [tcl::mathfunc::max {*}[lmap sink $axi_sinks {lindex [$sink getAvgXY] 1}]]
set axi_count [expr {max(1, int(ceil(($axi_east - $core_west) / ($node_spacing * $micron))))}]
set axi_nodes {}
set previous [output_net $axi_root]
for {set index 1} {$index <= $axi_count} {incr index} {
  set x [expr {$core_west + ($axi_east - $core_west) * ($index - 0.5) / $axi_count}]
  set node [node_buffer axi_clk_line_$index $x $north_y $previous]
  lappend axi_nodes $node
  set previous [output_net $node]
}
lappend tap_nets {*}[build_taps axi_clk $axi_sinks $axi_nodes $axi_nodes $axi_nodes]

# Line nodes that reach no tap keep no output net. The east branch's last
# node, past every sink, stays only as the load that matches the west one's.
foreach node [concat $line_nodes $riser_nodes $axi_nodes] {
  set net [output_net $node]
  if {[llength [$net getITerms]] == 1} {
    odb::dbNet_destroy $net
  }
}

# Local trees
# The builder gets the taps' nets only, so that it builds below the taps and
# never buffers the distribution or a gate's output again.
foreach inst [instances_of ICG*] {
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated ne "NULL"} {
    $gated setSigType CLOCK
  }
}
# The names go as one string, since the builder splits it at spaces and the
# escaped brackets of a list would reach it in braces.
set clock_tree_args [list -clk_nets [join $tap_nets " "]]

# Measures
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

# Clock arrival at a pin, as above
proc pin_arrival {pin_name clock} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise 1]
  return [lmap corner {slow fast} {expr {[dict get $times $clock $corner] * 1e12}}]
}

# Every sink's arrival, slow and fast: the registers of both clocks, and each
# partition's clock pin with its view's insertion delay
proc sink_arrivals {} {
  set arrivals [dict merge [register_arrivals core_clk] [register_arrivals axi_clk]]
  foreach pin $::partition_clocks {
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    dict set arrivals [$inst getName] [lmap corner {slow fast} time [pin_arrival [$inst getName]/clk core_clk] {
      expr {$time + [view_insertion $master $corner]}
    }]
  }
  return $arrivals
}

# Sinks below an instance of the tree
proc sinks_below {inst arrivals} {
  if {[dict exists $arrivals [$inst getName]]} {
    return [list [$inst getName]]
  }
  if {![regexp {^(BUF|INV|HB|ICG)} [[$inst getMaster] getName]]} {
    return {}
  }
  set found {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [$load getInst] ne $inst} {
        lappend found {*}[sinks_below [$load getInst] $arrivals]
      }
    }
  }
  return $found
}

# Delay buffers
# The delay of an RVT BUFx2 grows about 1.7 times from FF to SS and that of
# an SLVT BUFx12 about 1.4 times (in chains of run t11), and a tree with its
# wires lies between, so a mix of the two meets both corners.
set delay_cells {BUFx2_ASAP7_75t_R BUFx12_ASAP7_75t_SL}
set delay_estimates {{22.0 13.0} {17.6 12.8}}

# Counts of each delay cell for a delay at both corners, never above either
proc delay_counts {needs estimates rounding} {
  lassign $needs slow fast
  if {$slow <= 0 || $fast <= 0} {
    return {0 0}
  }
  lassign $estimates steep flat
  lassign $steep steep_slow steep_fast
  lassign $flat flat_slow flat_fast
  set determinant [expr {$steep_slow * $flat_fast - $flat_slow * $steep_fast}]
  set steep [expr {($slow * $flat_fast - $flat_slow * $fast) / $determinant}]
  set flat [expr {($steep_slow * $fast - $slow * $steep_fast) / $determinant}]
  if {$steep < 0} {
    lassign [list 0 [expr {min($slow / $flat_slow, $fast / $flat_fast)}]] steep flat
  } elseif {$flat < 0} {
    lassign [list [expr {min($slow / $steep_slow, $fast / $steep_fast)}] 0] steep flat
  }
  return [lmap count [list $steep $flat] {expr {max(0, int(floor($count + $rounding)))}}]
}

# Delay buffers in front of every load of a slot's output
proc delay_slot {name driver counts} {
  set loads [lmap iterm [[output_net $driver] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  lassign [$driver getLocation] x y
  set added 0
  foreach cell $::delay_cells count $counts {
    for {set index 0} {$index < $count} {incr index} {
      set buffer [clock_buffer ${name}_delay_[incr ::delay_index] $cell $x $y [[lindex $loads 0] getNet]]
      foreach load $loads {
        $load disconnect
        $load connect [output_net $buffer]
      }
      lappend ::delay_buffers $buffer
      incr added
    }
  }
  return $added
}
set delay_index 0
set delay_buffers {}

# Clock-first route
# The clock nets (every net of type CLOCK, the ports' nets too) are routed
# alone on a copy of the database, in a session of its own, with every other
# net taken out, and extracted. The balance then
# reads those parasitics instead of an estimate. A pass of the router over
# the clock nets alone takes about ten minutes at four threads, so it stops
# after two: the spacing violations left among them change little of their
# resistance and capacitance.
proc route_clocks {spef} {
  write_db $::build/8_cts_clocks.odb
  set script [open $::build/8_cts_clocks.tcl w]
  puts $script "source flow/stages/common.tcl
read_db $::build/8_cts_clocks.odb
foreach net \[\[ord::get_db_block\] getNets\] {
  if {!\[\$net isSpecial\] && \[\$net getSigType\] ne \"CLOCK\"} {
    odb::dbNet_destroy \$net
  }
}
set_routing_layers -signal [join $::routing_layers -] -clock [join $::clock_routing_layers -]
global_route -allow_congestion
detailed_route -droute_end_iter 1 -verbose 1
extract_parasitics -ext_model_file \$platform/rcx_patterns.rules
write_spef $spef"
  close $script
  exec openroad -no_splash -no_init -threads $::env(FLOW_THREADS) -exit $::build/8_cts_clocks.tcl \
    > $::build/logs/8_cts_clocks.log 2>@1
  file delete $::build/8_cts_clocks.odb
}

# Balance
# The distribution and the local trees are measured once, on the clock-first
# route's parasitics. The target at each corner is the latest tap's mean, a
# partition's through its view. Every slot, from the root down, takes the
# delay that all taps below it still need, so the common part goes in once,
# and each tap takes the rest. The delay buffers' own effect is measured on
# the placement estimate, where only short nets change, and added to the
# extracted arrivals; a second round settles what the first one missed.
proc mean_of {arrivals sinks index} {
  expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex [dict get $arrivals $sink] $index}]] / [llength $sinks]}
}

proc balance_report {round added arrivals taps} {
  set means [lmap index {0 1} {mean_of $arrivals [dict keys $arrivals] $index}]
  set offsets [lmap index {0 1} {
    set values [lmap {tap sinks} $taps {mean_of $arrivals $sinks $index}]
    list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
  }]
  puts [format "clock balance round %d: %d delay buffers, sinks' mean %.1f ps slow, %.1f ps fast, tap means %.1f to %.1f slow, %.1f to %.1f fast" \
    $round $added {*}$means {*}[join $offsets]]
}

proc balance_clocks {} {
  detailed_placement
  route_clocks $::build/8_cts_clocks.spef
  estimate_parasitics -placement
  set estimated [sink_arrivals]
  read_spef -corner slow $::build/8_cts_clocks.spef
  read_spef -corner fast $::build/8_cts_clocks.spef
  set extracted [sink_arrivals]

  # Each slot's sinks, and the taps among the slots
  set below {}
  set taps {}
  set tap_of {}
  foreach slot $::slots {
    lassign $slot name driver kind
    set sinks [sinks_below $driver $extracted]
    dict set below $name $sinks
    if {$kind eq "tap" && [llength $sinks]} {
      dict set taps $name $sinks
      foreach sink $sinks {
        dict set tap_of $sink $name
      }
    }
  }
  set target [lmap index {0 1} {
    tcl::mathfunc::max {*}[lmap {tap sinks} $taps {mean_of $extracted $sinks $index}]
  }]
  puts [format "clock balance: %d taps, target %.1f ps slow, %.1f ps fast" [dict size $taps] {*}$target]
  balance_report 0 0 $extracted $taps

  set arrivals $extracted
  foreach round {1 2} {
    set shift {}
    set added 0
    foreach slot $::slots {
      lassign $slot name driver kind
      set sinks [dict get $below $name]
      if {![llength $sinks]} continue
      set names [lsort -unique [lmap sink $sinks {dict get $tap_of $sink}]]
      set needs [lmap index {0 1} aim $target {
        set latest [tcl::mathfunc::max {*}[lmap tap $names {
          set sinks_of_tap [dict get $taps $tap]
          expr {[mean_of $arrivals $sinks_of_tap $index] + ([dict exists $shift $tap] ? [lindex [dict get $shift $tap] $index] : 0.0)}
        }]]
        expr {$aim - $latest}
      }]
      set counts [delay_counts $needs $::delay_estimates [expr {$kind eq "tap" ? 0.5 : 0.0}]]
      if {[tcl::mathop::+ {*}$counts] == 0} continue
      incr added [delay_slot $name $driver $counts]
      set delay [lmap index {0 1} {
        expr {[lindex $counts 0] * [lindex $::delay_estimates 0 $index] + [lindex $counts 1] * [lindex $::delay_estimates 1 $index]}
      }]
      foreach tap $names {
        set before {0.0 0.0}
        if {[dict exists $shift $tap]} {
          set before [dict get $shift $tap]
        }
        dict set shift $tap [lmap now $before more $delay {expr {$now + $more}}]
      }
    }

    # What the delay buffers changed, on the estimate, added to the extraction
    detailed_placement
    estimate_parasitics -placement
    set now [sink_arrivals]
    set arrivals [dict map {sink times} $extracted {
      lmap time $times after [dict get $now $sink] before [dict get $estimated $sink] {expr {$time + $after - $before}}
    }]
    balance_report $round $added $arrivals $taps
  }
  puts "clock balance: [llength $::delay_buffers] delay buffers in all"

  # The stage's repairs estimate clock wires on the distribution's layers
  set_wire_rc -clock -layers $::clock_routing_layers
  foreach port {clk aclk} {
    freeze_tree [[[ord::get_db_block] findBTerm $port] getNet]
  }
}

# Every buffer and gate of a tree stays where it was measured: the hold
# buffers that repair adds later pushed unfixed clock buffers up to 53 um
# away.
proc freeze_tree {net} {
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set inst [$load getInst]
    if {[regexp {^(BUF|INV|HB|ICG)} [[$inst getMaster] getName]] && [$inst getPlacementStatus] ne "FIRM"} {
      $inst setPlacementStatus FIRM
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          freeze_tree [$iterm getNet]
        }
      }
    }
  }
}
