# Repair on the routed database's extracted parasitics
# A level takes part through its hook flow/levels/LEVEL_eco.tcl, which sets
# eco_slew_margin, eco_cap_margin and eco_setup_margin and may define the
# procs eco_edits (before the repairs) and eco_after_route. A level without
# one passes its routed database through unchanged.
set ::two_corners 1
source flow/stages/common.tcl
source flow/stages/slew_repair.tcl
if {![file exists flow/levels/${level}_eco.tcl]} {
  load_stage 10_detail_route 1
  save_stage 10_eco
  exit
}
extract_stage $build/10_detail_route.odb $build/10_eco_before.spef
load_stage 10_detail_route 1 [list spef_parasitics $build/10_eco_before.spef]
level_hook eco
set block [ord::get_db_block]
set_dont_use $::env(FLOW_PLACE_DONT_USE)
source flow/stages/report_timing.tcl

# Extracted parasitics
# Nets that are not routed yet keep placement estimates.
proc eco_extract {spef} {
  write_db $::build/10_eco_copy.odb
  extract_stage $::build/10_eco_copy.odb $spef
  file delete $::build/10_eco_copy.odb
  set ::eco_spef $spef
  eco_parasitics
}
proc eco_parasitics {} {
  spef_parasitics $::eco_spef
}
set eco_spef $build/10_eco_before.spef

# Detailed route of an ECO
# On a database routed in another session the router can stop in its pin
# access step (DRT-1231) at a pin whose net this stage did not touch. That
# net loses its wires too and the route runs again. A pin that cannot be
# found by name takes every signal wire with it, and the guides stay.
proc eco_detailed_route {iterations} {
  set block [ord::get_db_block]
  foreach attempt {1 2 3} {
    set route [list detailed_route -output_drc $::build/reports/10_eco_drc.rpt -droute_end_iter $iterations -verbose 1]
    set failed [catch {tee -variable output $route} message]
    if {!$failed} {
      return
    }
    if {$message ne "DRT-1231" || $attempt == 3} {
      error $message
    }
    set nets {}
    foreach {line name} [regexp -all -inline {Pin (\S+) does not have access point} $output] {
      set net NULL
      foreach candidate [list $name [string map {\\ {}} $name]] {
        set split [string last / $candidate]
        set inst [$block findInst [string range $candidate 0 [expr {$split - 1}]]]
        if {$inst eq "NULL"} continue
        set iterm [$inst findITerm [string range $candidate [expr {$split + 1}] end]]
        if {$iterm ne "NULL"} {
          set net [$iterm getNet]
          break
        }
      }
      if {$net eq "NULL"} {
        set nets {}
        break
      }
      lappend nets $net
    }
    if {![llength $nets]} {
      foreach net [$block getNets] {
        if {![$net isSpecial]} {
          lappend nets $net
        }
      }
    }
    puts "ECO: DRT-1231 in attempt $attempt, [llength $nets] nets lose their wires"
    foreach net $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}

# Nets that an ECO touched: those whose pins changed, those of cells that
# moved or changed size, and every net with two pins or more that has no wire.
# The incremental global route takes the wires of the nets that a repair
# marks even where the repair is undone, so the cells keep their places: the
# top of run t27 kept two nets without wires so (net5729 and net5730, at a
# buffer that its last round's setup repair had tried).
proc eco_unwired_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      lappend nets [$net getName]
    }
  }
  return $nets
}
proc eco_net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
  }
  return $pins
}
proc eco_touched_nets {block cells_before net_pins_before} {
  set touched {}
  dict for {name pins} [eco_net_pins $block] {
    if {![dict exists $net_pins_before $name] || [dict get $net_pins_before $name] ne $pins} {
      lappend touched $name
    }
  }
  dict for {name place} [cell_places $block] {
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] ne $place} {
      foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          lappend touched [$net getName]
        }
      }
    }
  }
  lappend touched {*}[eco_unwired_nets $block]
  return [lsort -unique $touched]
}

report_timing_stage 10_eco_before

set cells_before [cell_places $block]
set net_pins_before [eco_net_pins $block]

# Repairs that keep every wire
# A level whose route takes hours (the crossbar) defines eco_without_route in
# its hook. Its repairs may only swap cells for others of the same layout, so
# the routed wires stay and no route follows.
# Each routed net's wire, by its count of shapes and of data entries
proc net_wires {block} {
  set wires {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      dict set wires [$net getName] [list [[$net getWire] count] [[$net getWire] length]]
    }
  }
  return $wires
}
if {[info procs eco_without_route] ne ""} {
  set wires_before [net_wires $block]
  eco_without_route
  set wires_after [net_wires $block]
  set lost {}
  dict for {name size} $wires_before {
    if {![dict exists $wires_after $name] || [dict get $wires_after $name] ne $size} {
      lappend lost $name
    }
  }
  if {[llength $lost]} {
    error "ECO: [llength $lost] nets lost or changed their wires ([lrange $lost 0 4]), but this level keeps its wires"
  }

  # Metal edits
  # A level may move points of its routed wires (the proc eco_metal_edits,
  # with flow/stages/wire_edit.tcl) to clear what its route left. It returns
  # the boxes that the edits touched, and the router's own rule check must
  # find nothing in each.
  if {[info procs eco_metal_edits] ne ""} {
    source flow/stages/wire_edit.tcl
    set box_number 0
    foreach box [eco_metal_edits] {
      set report $build/reports/10_eco_metal_[incr box_number].rpt
      file delete $report
      drt::check_drc -box $box -output_file $report
      if {![file exists $report]} {
        error "ECO: the rule check wrote no report for the metal edit box $box"
      }
      set channel [open $report]
      set text [read $channel]
      close $channel
      if {[string trim $text] ne ""} {
        error "ECO: the metal edits leave violations in $box:\n$text"
      }
      puts "ECO: metal edit box $box is clean"
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
      error "ECO: $name is new, but this level keeps its wires"
    }
    lassign [dict get $cells_before $name] x y orient master
    if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]
        || [regsub {_(R|L|SL)$} $master {}] ne [regsub {_(R|L|SL)$} [[$inst getMaster] getName] {}]} {
      error "ECO: $name moved or changed its layout, but this level keeps its wires"
    }
  }
  report_timing_stage 10_eco_final_1
  global_connect
  save_stage 10_eco
  exit
}

if {[info procs eco_edits] ne ""} {
  eco_edits
  eco_parasitics
}

# Electrical repair
# Cells and nets (odb objects) that the level lists in eco_setup_exempt stay
# out of design and setup repair; only hold repair may add to them.
set layers [join $routing_layers -]
set clock_layers $layers
if {[info exists clock_routing_layers]} {
  set clock_layers [join $clock_routing_layers -]
}
set_routing_layers -signal $layers -clock $clock_layers
global_route -start_incremental
if {![info exists eco_setup_exempt]} {
  set eco_setup_exempt {}
}
foreach object $eco_setup_exempt {
  $object setDoNotTouch 1
}

# repair_design passes over a net that carries a constant, so the ports that
# a level lists in eco_unheld_ports (scan_enable) lose their case analysis
# for the repair alone.
if {![info exists eco_unheld_ports]} {
  set eco_unheld_ports {}
}
foreach port $eco_unheld_ports {
  unset_case_analysis [get_ports $port]
}
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
foreach port $eco_unheld_ports {
  set_case_analysis 0 [get_ports $port]
}

# Buffers that repair_design added go onto the old routes, and the drivers
# of slews that it leaves take a stronger size.
buffers_onto_routes $block $cells_before
eco_parasitics
stronger_drivers [slew_drivers [dict merge [slew_violators] [long_net_pins]]] ECO
eco_parasitics

# Loads that still miss get a buffer halfway along their routes
long_route_buffers long_route
buffers_onto_routes $block $cells_before
eco_parasitics

# Timing repair
# A level may add options to setup repair in eco_setup_options.
if {![info exists eco_setup_options]} {
  set eco_setup_options {}
}
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 {*}$eco_setup_options
foreach object $eco_setup_exempt {
  $object setDoNotTouch 0
}
# Hold repair may stop at its buffer limit (RSZ-0060); what it leaves shows in
# the stage's reports.
if {[catch {repair_timing -hold -hold_margin $hold_margin -setup_margin $eco_setup_margin} message]} {
  puts "WARNING: hold repair stopped: $message"
}

# Legalization of new and resized cells only: every other cell is locked.
# Where the new cells find no room among locked neighbours, the neighbours
# may move too, and the routing below takes their nets again.
proc eco_legalize {cells_before} {
  set block [ord::get_db_block]
  set locked {}
  dict for {name place} $cells_before {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]] eq $place} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set failed [catch detailed_placement message]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {$failed} {
    puts "WARNING: legalization among locked cells failed ($message), all cells may move"
    detailed_placement
  }
}
eco_legalize $cells_before
set changed 0
dict for {name place} [cell_places $block] {
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $place} {
    incr changed
  }
}
puts "ECO: $changed cells new, resized or moved"
eco_parasitics
report_timing_stage 10_eco_placed

# Routing
# Nets on changed cells get new global routes. By default the router then
# routes every signal net again on its guides: it reads back a routed
# database with violations that it cannot fix in nets it did not route, and
# a first try that kept the untouched wires stopped at about 820 violations.
# The route runs to the router's own last pass. Its first three passes on a
# routed database take every net again, so a short route followed by a
# reroute of the nets that it names ends with more violations than it started
# with. A level that sets eco_keep_untouched_wires routes only the nets that
# the repairs touched, and keeps every other wire.
global_route -end_incremental -congestion_report_file $build/reports/10_eco_congestion.rpt
if {[info exists eco_keep_untouched_wires] && $eco_keep_untouched_wires} {
  set rerouted [eco_touched_nets $block $cells_before $net_pins_before]
} else {
  set rerouted [lmap net [$block getNets] {expr {[$net isSpecial] ? [continue] : [$net getName]}}]
}
puts "ECO: [llength $rerouted] nets lose their wires and are routed again"
foreach name $rerouted {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
if {[info exists route_threads]} {
  set_thread_count $route_threads
}
set eco_route_passes 64
eco_detailed_route $eco_route_passes

# Slews on the new wires
# Whatever the route still took past the limit, the driver takes the fastest
# threshold voltage of its size, which keeps its layout and the wires.
eco_extract $build/10_eco_route.spef
dict for {name inst} [slew_drivers [slew_violators]] {
  set master [[ord::get_db] findMaster [regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] _ASAP7_75t_SL]]
  if {[$inst isDoNotTouch] || $master eq "NULL" || $master eq [$inst getMaster]} continue
  $inst swapMaster $master
  puts "ECO: $name takes [$master getName] on the new wires"
}

# Hold and slew on the new wires
# The route above takes every net again, so what the repairs before it left
# reads differently once extracted: in run m1 the slice kept hold -1.6 ps at
# FF on two count array index registers (sign-off read -2.3 ps on ten) and one
# pin 15 ps over the slew limit. Those get hold buffers and long-route buffers
# here, and only the nets whose pins changed are routed again. Hold is
# repaired to 4 ps, since sign-off read m1's slice 0.7 ps worse than this
# stage did. That route moves the figures once more (the top of run t21 kept
# -14.5 ps at a scan lockup latch that the round had repaired), so the round
# repeats on each new extraction until it finds nothing, at most three times.
set eco_final_hold_margin 4

# Input paths against sign-off's reference
# The port budgets count from the register nearest the clock's mean arrival
# (at_mean_arrival). With both corners loaded, one register serves both, and
# at FF it sits a few ps late of the FF mean from which sign-off, one corner
# at a time, counts (5.0 ps in the slice, which read hold +2.2 ps here and
# -2.2 ps in sign-off on retire_slot1[3]). Those input paths hold only about
# 20 ps of setup at SS, too little for a hold buffer, so the buffers already
# on them take the size and threshold voltage that leave the most of FF hold
# less that offset, SS hold and SS setup.
proc eco_reference_offset {clock corner} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict exists $means $corner]} {
    error "no mean arrival of $clock at $corner"
  }
  set offset 0
  foreach key [array names ::clock_arrival::chosen $name,*] {
    set arrival [dict get [dict get $pins $::clock_arrival::chosen($key)] $corner]
    set offset [expr {max($offset, [sta::time_sta_ui [expr {$arrival - [dict get $means $corner]}]])}]
  }
  return $offset
}
proc eco_input_worst {port offset} {
  set worst {}
  foreach {scene delay shift} [list fast min $offset slow min 0 slow max $::eco_setup_margin] {
    set path [lindex [find_timing_paths -from [get_ports $port] -path_delay $delay -scenes $scene] 0]
    if {$path ne ""} {
      lappend worst [expr {[get_property $path slack] - $shift}]
    }
  }
  return [expr {[llength $worst] ? [tcl::mathfunc::min {*}$worst] : 1e9}]
}
proc eco_input_buffers {port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set buffers {}
  while {$net ne "NULL"} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^BUFx} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} break
    lappend buffers $inst
    set net [[$inst findITerm Y] getNet]
  }
  return $buffers
}

# One round: 0 when the extracted route leaves nothing to repair
proc eco_last_round {round} {
  set block [ord::get_db_block]
  set build $::build
  eco_extract $build/10_eco_final_$round.spef
  report_timing_stage 10_eco_final_$round
  set offset [eco_reference_offset core_clk fast]
  puts [format "ECO: the ports' reference register sits %.1f ps from the FF mean arrival" $offset]
  set inputs_short {}
  foreach port [lmap port [all_inputs] {get_full_name $port}] {
    if {[eco_input_worst $port $offset] < 0} {
      lappend inputs_short $port
    }
  }
  set slews [dict size [slew_violators]]
  set hold [sta::worst_slack -min]
  set setup [sta::worst_slack -max]
  puts [format "ECO: round %d finds setup %.1f ps, hold %.1f ps, %d slew misses, %d inputs short of the FF reference" \
    $round $setup $hold $slews [llength $inputs_short]]
  if {$setup >= 0 && $hold >= 0 && !$slews && ![llength $inputs_short]} {
    return 0
  }

  set cells_routed [cell_places $block]
  set net_pins_routed [eco_net_pins $block]
  global_route -start_incremental
  long_route_buffers long_route_final
  buffers_onto_routes $block $cells_routed
  eco_parasitics

  # Setup on the new wires
  # The rounds' hold buffers and routes move setup too. The top of run t25
  # ended at -16.1 ps on 11 endpoints that the first setup repair had met, so
  # setup is repaired here first and hold repair then keeps its slack.
  if {$setup < 0} {
    foreach object $::eco_setup_exempt {
      $object setDoNotTouch 1
    }
    repair_timing -setup -setup_margin $::eco_setup_margin -repair_tns 100 {*}$::eco_setup_options
    foreach object $::eco_setup_exempt {
      $object setDoNotTouch 0
    }
  }
  if {[catch {repair_timing -hold -hold_margin $::eco_final_hold_margin -setup_margin 0} message]} {
    puts "WARNING: hold repair on the new wires stopped: $message"
  }
  foreach port [lmap port [all_inputs] {get_full_name $port}] {
    set before [eco_input_worst $port $offset]
    if {$before >= $::eco_final_hold_margin} continue
    set best $before
    foreach buffer [eco_input_buffers $port] {
      foreach size {2 3 4 4f 5 6f} {
        foreach flavour {L R SL} {
          set master [[ord::get_db] findMaster BUFx${size}_ASAP7_75t_$flavour]
          if {$master eq "NULL"} continue
          set kept [$buffer getMaster]
          $buffer swapMaster $master
          set worst [eco_input_worst $port $offset]
          if {$worst > $best} {
            set best $worst
          } else {
            $buffer swapMaster $kept
          }
        }
      }
    }
    puts [format "ECO: %s: worst %.1f ps, %.1f with its buffers sized" $port $before $best]
  }

  eco_legalize $cells_routed
  global_route -end_incremental -congestion_report_file $build/reports/10_eco_final_congestion.rpt
  set touched [eco_touched_nets $block $cells_routed $net_pins_routed]
  puts "ECO: [llength $touched] nets routed again for hold and slew on the new wires"
  if {[llength $touched]} {
    foreach name $touched {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    eco_detailed_route $::eco_route_passes
  }

  return 1
}
foreach round {1 2 3} {
  if {![eco_last_round $round]} break
}
global_connect

# Level changes on the new wires, which may only swap cells for others of
# the same layout
if {[info procs eco_after_route] ne ""} {
  eco_extract $build/10_eco_after.spef
  eco_after_route
}

save_stage 10_eco
