# Top clock structure
# core_clk enters on the west edge and runs unloaded along the south band to
# the die centre, where the tree of the top's own registers is built, so that
# its branches east and west are balanced. The trunk is our own, so the
# builder gets the nets below it by name (it would buffer the trunk again).
# The partitions' clock pins stay off that tree: the builder gave the clock
# gates the partitions' insertion delay but the other registers none, 600 ps
# apart. Each partition pin joins the trunk afterwards through its own delay,
# so that its view's insertion delay lands on the top registers' mean.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_$vt_tag]
set trunk_spacing 100.0
set trunk_y [expr {round(($core_margin + 5 * 0.27) * $micron)}]

set partition_clocks {}
foreach inst [concat [instances_of ring_slice] [instances_of raster_crossbar]] {
  set pin [$inst findITerm clk]
  lappend partition_clocks $pin
  $pin disconnect
}

set clock_net [[$block findBTerm clk] getNet]
set sinks [$clock_net getITerms]
lassign [ord::get_die_area] die_left die_bottom die_right die_top
set centre [expr {($die_left + $die_right) / 2}]
set trunk_buffers [expr {int(ceil($centre / $trunk_spacing))}]

set previous $clock_net
for {set index 1} {$index <= $trunk_buffers} {incr index} {
  set buffer [odb::dbInst_create $block $trunk_master core_clk_trunk_$index]
  $buffer setLocation [expr {round($centre * $index / $trunk_buffers * $micron)}] $trunk_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  set previous [odb::dbNet_create $block core_clk_trunk_$index]
  [$buffer findITerm Y] connect $previous
}
foreach sink $sinks {
  $sink disconnect
  $sink connect $previous
}

# Nets that get a tree: the trunk's end, every clock gate's output, and aclk
set clock_tree_nets [list [$previous getName] [[[$block findBTerm aclk] getNet] getName]]
foreach gate [instances_of ICG*] {
  lappend clock_tree_nets [[[$gate findITerm GCLK] getNet] getName]
}
set clock_tree_args [list -clk_nets [join $clock_tree_nets " "]]
puts "core_clk trunk: $trunk_buffers buffers to x [format %.1f $centre] um"

# Clock arrival at a pin: the mean of its early and late rising arrival, in
# ps, at each corner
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
proc buffer_in_front {iterms name x y {size 4}} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx${size}_ASAP7_75t_$::vt_tag] $name]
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

# Partition clock pins
# Each pin joins the trunk buffer nearest in x through repeaters (as strong
# as the trunk's) at most 80 um apart, then gets delay buffers until its arrival plus its view's
# insertion delay meets the top registers' mean at the slow corner. Where a
# pin cannot be early enough, the top's tree is delayed at its root instead.
proc balance_partitions {} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set trunk_end [$block findNet core_clk_trunk_$::trunk_buffers]
  set roots [lmap iterm [$trunk_end getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]

  # Taps and repeaters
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
    $pin connect [$block findNet core_clk_trunk_$best]
    set length [expr {(abs($best_x - $pin_x) + abs($best_y - $pin_y)) / double($micron)}]
    set repeaters [expr {int($length / 80.0)}]
    for {set index 1} {$index <= $repeaters} {incr index} {
      set fraction [expr {double($index) / ($repeaters + 1)}]
      buffer_in_front [list $pin] ${name}_clock_repeater_$index \
        [expr {$best_x + $fraction * ($pin_x - $best_x)}] [expr {$best_y + $fraction * ($pin_y - $best_y)}] 12
    }
  }
  estimate_parasitics -placement

  # The root delay that the latest partition needs
  set top_mean [lindex [clock_means [::clock_arrival::latencies] core_clk ""] 0]
  set deficit 0.0
  foreach pin $::partition_clocks {
    set name "[[$pin getInst] getName]/clk"
    set insertion [view_insertion [[[$pin getInst] getMaster] getName] slow]
    set deficit [expr {max($deficit, [lindex [pin_arrival $name core_clk] 0] + $insertion - $top_mean)}]
  }
  lassign [[lindex $roots 0] getAvgXY] found root_x root_y
  set root_buffers [delay_until $roots core_clk_root_delay $root_x $root_y $deficit {
    lindex [clock_means [::clock_arrival::latencies] core_clk ""] 0
  }]
  lassign [clock_means [::clock_arrival::latencies] core_clk ""] top_mean fast_mean
  puts [format "core_clk top registers: mean %.1f ps slow, %.1f ps fast, after %d root delay buffers" \
    $top_mean $fast_mean $root_buffers]

  # Delay on each pin
  foreach pin $::partition_clocks {
    set name "[[$pin getInst] getName]/clk"
    set master [[$pin getInst] getMaster]
    set target [expr {$top_mean - [view_insertion [$master getName] slow]}]
    set needed [expr {$target - [lindex [pin_arrival $name core_clk] 0]}]
    lassign [$pin getAvgXY] found pin_x pin_y
    set added [delay_until [list $pin] [string map {/ _} $name]_delay $pin_x $pin_y $needed \
      [list apply {{name} {lindex [pin_arrival $name core_clk] 0}} $name]]
    lassign [pin_arrival $name core_clk] slow fast
    set fast_target [expr {$fast_mean - [view_insertion [$master getName] fast]}]
    puts [format "%s: %d delay buffers, arrival %.1f ps (target %.1f) slow, %.1f ps (target %.1f) fast" \
      $name $added $slow $target $fast $fast_target]
  }
}

# Delay buffers in front of the given pins until what the measure returns
# (in ps, at the slow corner) has grown by the needed delay, to within half a
# buffer: one buffer measures the step, then the rest go in at once.
proc delay_until {iterms prefix x y needed measure} {
  set added 0
  set start [uplevel #0 $measure]
  set step 0.0
  while {$added < 80} {
    set grown [expr {[uplevel #0 $measure] - $start}]
    set missing [expr {$needed - $grown}]
    if {$added > 0} {
      set step [expr {$grown / $added}]
    }
    if {$missing <= ($added > 0 ? $step / 2 : 12.0)} break
    set count [expr {$added > 0 && $step > 1.0 ? max(1, round($missing / $step)) : 1}]
    for {set index 0} {$index < $count} {incr index} {
      buffer_in_front $iterms ${prefix}_$added $x $y
      incr added
    }
    estimate_parasitics -placement
  }
  return $added
}

# axi_clk against core_clk
# The AXI registers cross to core_clk registers of the register file in the
# west region, so axi_clk gets delay buffers at its root to bring its mean
# arrival at its registers to core_clk's at the core registers west of slice 0.
# A buffer scales between the corners more than the core tree's wires do, so
# the two cannot match at both corners: the buffers stop where the larger gap
# of the two is smallest, and the rest is left to hold repair.
proc clock_means {arrivals clock west_limit} {
  set means {}
  foreach corner {slow fast} {
    set times {}
    dict for {pin corners} [dict get $arrivals $clock] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$west_limit ne "" && [lindex [$inst getLocation] 0] > $west_limit} continue
      lappend times [dict get $corners $corner]
    }
    lappend means [expr {[tcl::mathop::+ {*}$times] / [llength $times] * 1e12}]
  }
  return $means
}

proc balance_clocks {} {
  balance_partitions
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set west_limit [expr {round($::slice_west * $micron)}]
  set root [[[$block findBTerm aclk] getNet] getName]
  set box [lindex [[lindex [[$block findBTerm aclk] getBPins] 0] getBoxes] 0]
  set location [list [expr {[$box xMax] / double($micron) + 2.0}] [expr {[$box yMin] / double($micron)}]]

  set added 0
  for {set round 0} {$round < 10} {incr round} {
    estimate_parasitics -placement
    set arrivals [::clock_arrival::latencies]
    set gaps [lmap core [clock_means $arrivals core_clk $west_limit] axi [clock_means $arrivals axi_clk ""] {
      expr {$core - $axi}
    }]
    puts [format "axi_clk balance, %d buffers: core_clk minus axi_clk %.1f ps slow, %.1f ps fast" $added {*}$gaps]

    # The first buffer measures one step at each corner, each batch after it
    # measures again, and the count that brings the two gaps to the same size
    # is added at once.
    if {$added == 0} {
      if {[tcl::mathfunc::min {*}$gaps] <= 0} break
      set count 1
    } else {
      set steps [lmap before $gaps_before now $gaps {expr {($before - $now) / $count}}]
      lassign $gaps slow fast
      lassign $steps slow_step fast_step
      set count [expr {round(($slow + $fast) / ($slow_step + $fast_step))}]
      if {$count <= 0} break
    }
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_$::vt_tag -net [get_nets $root] -location $location \
        -buffer_name axi_clk_delay_$added -net_name axi_clk_delayed_$added
      incr added
    }
    set gaps_before $gaps
  }
}
