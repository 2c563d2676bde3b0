# Top clock structure
# core_clk enters on the west edge and runs unloaded along the south band to
# the die centre, where the tree is built, so that its branches east and west
# are balanced. The partitions' clock pins are sinks of that tree, and the
# builder counts their views' insertion delay. The trunk is our own, so the
# builder gets the nets below it by name (it would buffer the trunk again).
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_$vt_tag]
set trunk_spacing 100.0
set trunk_y [expr {round(($core_margin + 5 * 0.27) * $micron)}]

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
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set west_limit [expr {round($::slice_west * $micron)}]
  set root [[[$block findBTerm aclk] getNet] getName]
  set box [lindex [[lindex [[$block findBTerm aclk] getBPins] 0] getBoxes] 0]
  set location [list [expr {[$box xMax] / double($micron) + 2.0}] [expr {[$box yMin] / double($micron)}]]

  set steps {}
  set added 0
  for {set round 0} {$round < 8} {incr round} {
    estimate_parasitics -placement
    set arrivals [::clock_arrival::latencies]
    set gaps [lmap core [clock_means $arrivals core_clk $west_limit] axi [clock_means $arrivals axi_clk ""] {
      expr {$core - $axi}
    }]
    puts [format "axi_clk balance, %d buffers: core_clk minus axi_clk %.1f ps slow, %.1f ps fast" $added {*}$gaps]

    # The first buffer measures one step at each corner; then the count that
    # minimizes the larger gap is added at once.
    if {$added == 0} {
      if {[tcl::mathfunc::min {*}$gaps] <= 0} break
      set count 1
    } else {
      if {$round == 1} {
        set steps [lmap before $gaps_before now $gaps {expr {$before - $now}}]
      }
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
