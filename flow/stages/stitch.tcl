# Scan chains, stitched by location
# The flops are cut into one horizontal strip per chain. Where the chains cross
# the level (in on one edge, out on the opposite one), each chain follows its
# strip from the input edge. Where they enter and leave on one edge, each chain
# runs out along the lower half of its strip and back along the upper half, so
# that both its ends lie at the pins. The top's own segment does the same from
# the east, since it starts at slice 3 and ends at the east edge. Along its way a chain takes the flops of
# one clock gate one after another, so that most scan paths stay inside one
# branch of the clock tree, where the skew is small and hold needs no buffer. Within a chain the flops are grouped by
# clock, and a lockup latch follows each group, so that the next group or level
# gets half a cycle of hold. In a partition a chain runs from its scan_in port
# to its scan_out port, and the last latch opens half a cycle late, so it is
# placed at the chain's output to leave the rest of that half cycle to the wire
# beyond. At the top the partitions come first and the top's own segment last:
# it starts at the last partition's chain output and ends in a rising-edge
# flop, with no latch, because scan_out keeps a 455 ps budget in the functional
# mode, which a latch that opens at the falling edge can never meet.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set chains [llength [port_names scan_in*]]
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_$vt_tag]
set entry_master [[ord::get_db] findMaster DHLx1_ASAP7_75t_$vt_tag]

# The clock port behind a clock pin, through clock gates and buffers
proc clock_port {iterm} {
  while {[set net [$iterm getNet]] ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [lsearch -inline -not [lmap pin [$net getITerms] {
      expr {[$pin isOutputSignal] ? $pin : ""}}] ""]
    if {$driver eq ""} break
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      ICG* { set iterm [$inst findITerm CLK] }
      BUF* - HB* { set iterm [$inst findITerm A] }
      default { break }
    }
  }
  error "no clock port behind [[$iterm getInst] getName]"
}

proc scan_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# What drove a scan output's constant: the tie cell and any synthesis buffer
# whose output now drives nothing goes, and a net that still serves other
# ports (the slice's constant status bits) is renamed, so that the netlist
# never writes it as the scan port.
proc drop_constant {net new_name} {
  set first 1
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] || [llength [lmap iterm [$net getITerms] {
          expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]} {
      if {$first} {
        $net rename $new_name
      }
      return
    }
    set first 0
    set next "NULL"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![regexp {^(TIE|BUF|INV)} [[$inst getMaster] getName]]} continue
      set input [$inst findITerm A]
      if {$input ne "NULL"} {
        set next [$input getNet]
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

# The partition output behind a net, through synthesis buffers, if any
proc level_output {net} {
  while {$net ne "NULL"} {
    set driver [lsearch -inline -not [lmap iterm [$net getITerms] {
      expr {[$iterm isOutputSignal] ? $iterm : ""}}] ""]
    if {$driver eq ""} break
    set master [[$driver getInst] getMaster]
    if {[$master isBlock]} {
      return $driver
    }
    if {![string match BUF* [$master getName]]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return {}
}

proc pin_point {name} {
  set box [lindex [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBoxes] 0]
  return [list [$box xMin] [$box yMin]]
}
lassign [pin_point {scan_in[0]}] in_x in_y
lassign [pin_point {scan_out[0]}] out_x out_y
set core [$block getCoreArea]
set across [expr {abs($out_x - $in_x) > [$core dx] / 2}]
if {$across} {
  set flip [expr {$in_x > $out_x}]
} else {
  set flip [expr {$in_x < ([$core xMin] + [$core xMax]) / 2}]
}

set flops {}
foreach flop [instances_of SDF*] {
  lassign [$flop getLocation] x y
  if {$flip} {
    set x [expr {-$x}]
  }
  set clock_net [[$flop findITerm CLK] getNet]
  lappend flops [list $x $y $flop [clock_port [$flop findITerm CLK]] [$clock_net getName]]
}

# Flops taken a clock gate at a time, the gates in order of their flops' mean
# x. Inside a gate the chain walks to the nearest flop not yet taken: ordered
# by x alone, the flops of a gate that spans many rows (a crossbar entry's
# 128 data bits) were visited up and down the rows, and the chains' wire was a
# fifth of the crossbar's.
proc by_gate {entries decreasing} {
  set sense [expr {$decreasing ? "-decreasing" : "-increasing"}]
  set gates {}
  foreach entry $entries {
    dict lappend gates [lindex $entry 4] $entry
  }
  set keyed {}
  dict for {gate members} $gates {
    set xs [lmap entry $members {lindex $entry 0}]
    lappend keyed [list [expr {double([tcl::mathop::+ {*}$xs]) / [llength $xs]}] $members]
  }
  set ordered {}
  set here {}
  foreach item [lsort -real $sense -index 0 $keyed] {
    set left [lsort -integer $sense -index 0 [lindex $item 1]]
    if {![llength $here]} {
      set here [lrange [lindex $left 0] 0 1]
    }
    while {[llength $left]} {
      lassign $here x y
      set best 0
      set best_distance inf
      set index 0
      foreach entry $left {
        set distance [expr {abs([lindex $entry 0] - $x) + abs([lindex $entry 1] - $y)}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set entry [lindex $left $best]
      lappend ordered $entry
      set here [lrange $entry 0 1]
      set left [lreplace $left $best $best]
    }
  }
  return $ordered
}
set flops [lsort -integer -index 1 $flops]

# Chain ends at the top
# Every scan_out pin is on the east edge, and a strip of the north band ends
# up to 500 um short of it, more than the scan_out budget covers. So at the top
# the main clock's east-most flops stay out of the strips, and each chain ends
# in one of them, the lowest chain in the lowest.
set top_segment [llength [level_output [[$block findBTerm {scan_out[0]}] getNet]]]
set chain_ends {}
if {$top_segment} {
  set main_clock [lindex [lsort -unique [lmap entry $flops {lindex $entry 3}]] end]
  set by_x [lsort -integer -decreasing -index 0 [lsearch -all -inline -index 3 -exact $flops $main_clock]]
  set chain_ends [lsort -integer -index 1 [lrange $by_x 0 [expr {$chains - 1}]]]
  foreach entry $chain_ends {
    set flops [lsearch -all -inline -not -exact $flops $entry]
  }
}

# Chain heads at the scan_in pins
# A level that sets scan_heads_at_pins starts each chain at the flop nearest
# its scan_in pin, out of the strips, so that the path from the pin is one
# port buffer and a few um of wire, whose delay the route hardly changes.
# The long way to the strip then lies between two flops of the level.
set chain_heads {}
if {!$top_segment && [info exists scan_heads_at_pins] && $scan_heads_at_pins} {
  for {set chain 0} {$chain < $chains} {incr chain} {
    lassign [pin_point "scan_in\[$chain\]"] pin_x pin_y
    set nearest {}
    foreach entry $flops {
      lassign [[lindex $entry 2] getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {![llength $nearest] || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $entry]
      }
    }
    set head [lindex $nearest 1]
    dict set chain_heads $chain $head
    set flops [lsearch -all -inline -not -exact $flops $head]
  }
}
set per_chain [expr {int(ceil(double([llength $flops]) / $chains))}]

set report {}
set chained {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set strip [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]

  # Chain input: the scan_in port, or at the top the last partition's output
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set last_level [level_output [$scan_out getNet]]
  if {[llength $last_level]} {
    set previous [$scan_out getNet]
    $scan_out disconnect
    # The net keeps the port's name, which the netlist would write as the
    # port itself, a second driver of scan_out
    $previous rename scan_entry_${chain}_d
  } else {
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_in_$chain]
      $scan_in connect $previous
    }
  }
  set box [lindex [[lindex [$scan_out getBPins] 0] getBoxes] 0]
  set output_location [list [$box xMin] [$box yMin]]

  set lengths {}
  set chain_flops {}
  set clocks [lsort -unique [lmap entry $strip {lindex $entry 3}]]
  set main [lindex $clocks end]
  set segments {}
  foreach clock $clocks {
    set group [lsearch -all -inline -index 3 -exact $strip $clock]
    if {$across && ![llength $last_level]} {
      dict set halves $clock [list [by_gate $group 0] {}]
    } else {
      set by_height [lsort -integer -index 1 $group]
      set half [expr {[llength $by_height] / 2}]
      dict set halves $clock [list [by_gate [lrange $by_height 0 [expr {$half - 1}]] 1] \
        [by_gate [lrange $by_height $half end] 0]]
    }
  }

  # At the top the AXI flops sit at the turn of the core flops' loop, next to
  # them in the west region, since a latch into them has half a core cycle.
  if {[llength $last_level] && [llength $clocks] > 1} {
    lappend segments $main [lindex [dict get $halves $main] 0]
    foreach clock [lrange $clocks 0 end-1] {
      lappend segments $clock [concat {*}[dict get $halves $clock]]
    }
    lappend segments $main [lindex [dict get $halves $main] 1]
  } else {
    foreach clock $clocks {
      lappend segments $clock [concat {*}[dict get $halves $clock]]
    }
  }
  if {[llength $last_level]} {
    if {[lindex $segments end-1] eq $main_clock} {
      lset segments end [concat [lindex $segments end] [lrange $chain_ends $chain $chain]]
    } else {
      lappend segments $main_clock [lrange $chain_ends $chain $chain]
    }
  }

  # Entry latch of the top's segment
  # The last partition's chain ends in a latch that opens at the falling edge,
  # so a flop of the top would have half a cycle for the route from slice 3's
  # pin. A latch open while the clock is high, next to that pin, passes the
  # data on at the rising edge and gives the route to the first flop a whole
  # cycle.
  if {[llength $last_level]} {
    set first [lindex [lsearch -inline -not [lmap {clock ordered} $segments {set ordered}] {}] 0 2]
    set entry [odb::dbInst_create $block $entry_master scan_entry_$chain]
    $entry setLocation {*}[lrange [[lindex $last_level 0] getAvgXY] 1 2]
    $entry setPlacementStatus PLACED
    [$entry findITerm CLK] connect [[$first findITerm CLK] getNet]
    [$entry findITerm D] connect $previous
    set previous [odb::dbNet_create $block scan_entry_${chain}_q]
    [$entry findITerm Q] connect $previous
  }

  if {[dict exists $chain_heads $chain]} {
    set head [dict get $chain_heads $chain]
    if {[lindex $segments 0] eq [lindex $head 3]} {
      lset segments 1 [linsert [lindex $segments 1] 0 $head]
    } else {
      set segments [linsert $segments 0 [lindex $head 3] [list $head]]
    }
  }

  set count [expr {[llength $segments] / 2}]
  set index 0
  foreach {clock ordered} $segments {
    incr index
    if {![llength $ordered]} continue
    foreach entry $ordered {
      set flop [lindex $entry 2]
      lappend chain_flops $flop
      [$flop findITerm SI] connect $previous
      set previous [scan_net [$flop findITerm QN] [$flop getName]_scan]
    }
    lappend lengths "[llength $ordered] on $clock"
    if {[llength $last_level] && $index == $count} break

    # Lockup latch on the segment's last clock pin
    set last [lindex $ordered end 2]
    set name scan_lockup_${chain}_$clock
    if {[$block findInst $name] ne "NULL"} {
      append name _$index
    }
    set latch [odb::dbInst_create $block $lockup_master $name]
    if {$index == $count} {
      $latch setLocation {*}$output_location
    } else {
      $latch setLocation {*}[$last getLocation]
    }
    $latch setPlacementStatus PLACED
    [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
    [$latch findITerm D] connect $previous
    set previous [odb::dbNet_create $block ${name}_q]
    [$latch findITerm Q] connect $previous
  }

  # Chain output: the scan_out port, in place of the constant of a partition
  if {[llength $last_level]} {
    $scan_out connect $previous
  } else {
    set constant [$scan_out getNet]
    $scan_out disconnect
    if {$constant ne "NULL"} {
      drop_constant $constant "scan_out_${chain}_constant"
    }
    $scan_out connect $previous
  }
  lappend report "chain $chain: [join $lengths {, }]"
  lappend chained {*}$chain_flops
}
puts "Stitched scan chains:\n[join $report \n]"

# Scan enable tree
# The flops' SE pins and the clock gates' test enables join scan_enable
# through a tree of buffers built by location, so that placement never has to
# buffer one net of ten thousand loads. Each level cuts its loads into tiles of
# about 32 (4 above the first level), in bands from south to north, with a
# buffer at the centre of each tile. Grouped along the chains, a group of 32
# flops ran across the crossbar's whole width, and the port's one buffer drove
# 21 loads all over the block: with scan_enable held at 0, no repair mends such
# nets, and the crossbar's routed tree reached 2.5 ns of slew at SS.
proc scan_enable_tiles {loads size} {
  set points [lmap load $loads {
    lassign [$load getAvgXY] found x y
    list $x $y $load
  }]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set x_low [tcl::mathfunc::min {*}$xs]
  set y_low [tcl::mathfunc::min {*}$ys]
  set width [expr {max([tcl::mathfunc::max {*}$xs] - $x_low, $::micron)}]
  set height [expr {max([tcl::mathfunc::max {*}$ys] - $y_low, $::micron)}]
  set side [expr {sqrt(double($width) * $height * $size / [llength $loads])}]

  # Bands of one tile's height, each run west to east and back in turn
  set banded [lmap point $points {
    set band [expr {int(([lindex $point 1] - $y_low) / $side)}]
    set key [expr {$band % 2 ? -[lindex $point 0] : [lindex $point 0]}]
    list $band $key [lindex $point 2]
  }]
  set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $banded]] {lindex $entry 2}]
  set tiles {}
  for {set first 0} {$first < [llength $ordered]} {incr first $size} {
    lappend tiles [lrange $ordered $first [expr {$first + $size - 1}]]
  }
  return $tiles
}

# A buffer whose tile centre falls over an SRAM or in a channel between two
# SRAMs goes up to the band above them. In the slice, three first level
# buffers in the north end of the channel between banks 2 and 3 came with 214
# overflow over the banks' edges there, on the banks' write data (run a4).
set macro_boxes [lmap sram [instances_of fakeram_256x128] {$sram getBBox}]
proc scan_enable_buffer_y {x y} {
  set halo [expr {round(($::macro_halo + 1.0) * $::micron)}]
  set west 0
  set east 0
  set top {}
  foreach box $::macro_boxes {
    if {$y >= [$box yMin] - $halo && $y < [$box yMax] + $halo} {
      lappend top [$box yMax]
      if {$x >= [$box xMin] - $halo && $x < [$box xMax] + $halo} {
        set west 1
        set east 1
      } elseif {[$box xMax] <= $x} {
        set west 1
      } else {
        set east 1
      }
    }
  }
  if {$west && $east} {
    return [expr {[tcl::mathfunc::max {*}$top] + $halo}]
  }
  return $y
}

set scan_enable [[$block findBTerm scan_enable] getNet]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_$vt_tag]
set loads [lmap flop $chained {$flop findITerm SE}]
foreach iterm [$scan_enable getITerms] {
  if {[$iterm isInputSignal] && [lsearch -exact $loads $iterm] < 0} {
    lappend loads $iterm
  }
}
set depth 0
set size 32
set lifted 0
while {[llength $loads] > $size} {
  set drivers {}
  foreach group [scan_enable_tiles $loads $size] {
    set name scan_enable_tree_${depth}_[llength $drivers]
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block ${name}_out]
    [$buffer findITerm Y] connect $net
    set xs [lmap load $group {lindex [$load getAvgXY] 1}]
    set ys [lmap load $group {lindex [$load getAvgXY] 2}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set moved_y [scan_enable_buffer_y $x $y]
    if {$moved_y != $y} {
      incr lifted
    }
    $buffer setLocation $x $moved_y
    $buffer setPlacementStatus PLACED
    foreach load $group {
      $load connect $net
    }
    lappend drivers [$buffer findITerm A]
  }
  set loads $drivers
  set size 4
  incr depth
}
foreach load $loads {
  $load connect $scan_enable
}
puts "Scan enable tree: $depth levels, $lifted buffers moved out of macro channels"
