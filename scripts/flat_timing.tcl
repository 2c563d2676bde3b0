# Flat timing of the top with its partitions' own netlists and parasitics
# Method: every level is read from its own netlist and SPEF and timed with the top's SDC. At each partition pin that
# a path crosses, the part outside the partition, as its own SDC counts it, must fit the partition's budget.

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set estimate [expr {[info exists ::env(FLAT_ESTIMATE)] && $::env(FLAT_ESTIMATE)}]
set clocks [expr {[info exists ::env(FLAT_CLOCKS)] ? $::env(FLAT_CLOCKS) : "propagated"}]
file mkdir $out
set summary [open $out/summary.txt w]
set failures 0

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# A FAIL stays FAIL, and a development run never says PASS
proc verdict {passed message} {
  if {!$passed} {
    set word FAIL
    incr ::failures
  } elseif {$::estimate} {
    set word estimate
  } else {
    set word PASS
  }
  set line [format "%-9s %s %s  %s" $word $::mode $::corner $message]
  puts $line
  puts $::summary $line
  flush $::summary
}

proc info_line {message} {
  set line [format "%-9s %s %s  %s" info $::mode $::corner $message]
  puts $line
  puts $::summary $line
}

proc ns {seconds} {
  format %.3f [expr {$seconds * 1e9}]
}

proc finish {} {
  if {$::failures} {
    set word FAIL
  } elseif {$::estimate} {
    set word "ESTIMATE (no parasitics, not a pass)"
  } else {
    set word PASS
  }
  set line "FLAT TIMING $word $::mode $::corner"
  puts $line
  puts $::summary $line
  close $::summary
  exit [expr {$::failures ? 1 : 0}]
}

proc stop {message} {
  verdict 0 $message
  finish
}

# Levels and partitions
set top gunzburg_atr
set levels {ring_slice raster_crossbar gunzburg_atr}
set partitions {
  u_slice0 ring_slice
  u_slice1 ring_slice
  u_slice2 ring_slice
  u_slice3 ring_slice
  u_crossbar raster_crossbar
}

# Inputs
# Netlists and parasitics come from each level's sign-off run unless given.
foreach level $levels {
  set netlist($level) [setting FLAT_NETLIST_$level build/signoff/$level/layout/final.v]
  set spef($level) [setting FLAT_SPEF_$level build/signoff/$level/parasitics/$corner.spef]
  if {![file isfile $netlist($level)]} {
    verdict 0 "netlist of $level: $netlist($level) is missing"
  }
  if {!$estimate && ![file isfile $spef($level)]} {
    verdict 0 "parasitics of $level: $spef($level) is missing"
  }
}
set libraries [setting FLAT_LIBS ""]
if {![llength $libraries]} {
  verdict 0 "no Liberty files for $corner (FLAT_LIBS)"
}
foreach library $libraries {
  if {![file isfile $library]} {
    verdict 0 "Liberty file $library is missing"
  }
}
if {$clocks ni {propagated ideal}} {
  verdict 0 "FLAT_CLOCKS is $clocks, neither propagated nor ideal"
}
if {!$estimate && $clocks ne "propagated"} {
  verdict 0 "clocks must be propagated outside a development run"
}
if {$failures} {
  finish
}

if {$estimate} {
  info_line "development run: no parasitics are read, so every figure is an estimate and none is a pass"
}

# Libraries and netlists
# The platform's Liberty has timing groups on output ports (1212). Cells
# missing from the Liberty become black boxes (198) that the check below
# sorts into physical cells and unlinked instances.
sta::suppress_msg_id 1212
sta::suppress_msg_id 198
foreach library $libraries {
  if {[catch {read_liberty $library} message]} {
    stop "Liberty $library: $message"
  }
}
foreach level $levels {
  if {[catch {read_verilog $netlist($level)} message]} {
    stop "netlist $netlist($level): $message"
  }
}
if {[catch {link_design $top} message]} {
  stop "link of $top: $message"
}

# Linked instances
# A cell without Liberty that connects nothing is physical only (tap, filler,
# decap). One that connects anything is an unlinked instance.
set physical 0
set unlinked {}
set leaves 0
set cells_under {}
set instances [sta::leaf_instance_iterator]
while {[$instances has_next]} {
  set instance [$instances next]
  incr leaves
  dict incr cells_under [lindex [split [get_full_name $instance] /] 0]
  if {[$instance liberty_cell] ne "NULL"} {
    continue
  }
  set pins [$instance pin_iterator]
  if {[$pins has_next]} {
    lappend unlinked "[get_full_name $instance] ([[$instance cell] name])"
  } else {
    incr physical
  }
  $pins finish
}
$instances finish
verdict [expr {![llength $unlinked]}] \
  "every instance linked: [llength $unlinked] unlinked of $leaves, $physical physical only [lrange $unlinked 0 4]"

foreach {instance level} $partitions {
  set cell [get_cells -quiet $instance]
  set linked [expr {[llength $cell] == 1 && [get_property $cell is_hierarchical]
                    && [get_property $cell ref_name] eq $level}]
  if {$linked} {
    set inside [expr {[dict exists $cells_under $instance] ? [dict get $cells_under $instance] : 0}]
    set linked [expr {$inside > 0}]
    verdict $linked "$instance is $level from its own netlist, $inside cells"
  } else {
    verdict 0 "$instance is not linked as $level from its own netlist"
  }
}
if {$failures} {
  finish
}

# Parasitics
# The top's SPEF goes first: a partition's SPEF adds its part to every
# boundary net that the top's began, while the top's replaces what was there.
# All are read again after the SDC, because a port load set later is timed
# wrongly until the parasitics are read once more.
# Names in a SPEF are split at its own divider.
proc read_parasitics {} {
  set files [list {} $::spef($::top)]
  foreach {instance level} $::partitions {
    lappend files $instance $::spef($level)
  }
  foreach {instance file} $files {
    set channel [open $file]
    set divider /
    while {[gets $channel line] >= 0 && ![regexp {^\*NAME_MAP|^\*PORTS|^\*D_NET} $line]} {
      regexp {^\*DIVIDER\s+(\S)} $line -> divider
    }
    close $channel
    sta::set_path_divider $divider
    if {$instance eq ""} {
      read_spef $file
    } else {
      read_spef -path $instance $file
    }
    sta::set_path_divider /
  }
}

if {!$estimate && [catch read_parasitics message]} {
  stop "parasitics: $message"
}

# Clock gates
# OpenSTA drops the rising edge through a clock gate whose SE or ENA is held
# at 1. In the shift mode that leaves the registers behind the gates without a
# clock, and the top's scan entry latches behind one crash sta in its first
# timing update. So we set the gates' SE pins to don't care before the SDC
# holds scan_enable high. The rising edge then keeps its only arc, and the
# falling edge is timed over all three arcs, a few tenths of a picosecond late
# at worst. Every such pin would warn that scan_enable's 1 differs (1521).
sta::suppress_msg_id 1521
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set gate_enables [get_pins -of_objects $clock_gates -filter "lib_pin_name == SE"]
set_logic_dc $gate_enables

# Constraints
# The SRAMs come in with the slices, so their derate does too.
source /opt/signoff/sdc.tcl
set ::clock_tree_built [expr {$clocks eq "propagated"}]
# Without a tree, the clock port's driving cell would take nanoseconds to
# drive every register at once, so ideal clocks leave it out. Data inputs keep
# the driver that constraints/environment.sdc gives them.
set ::timing_view [expr {$clocks eq "ideal"}]
if {[catch {read_sdc constraints/$top.$mode.sdc} message]} {
  stop "constraints/$top.$mode.sdc: $message"
}
if {$clocks eq "ideal"} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
}
if {[catch {read_sdc constraints/ring_slice.sram.sdc} message]} {
  stop "constraints/ring_slice.sram.sdc: $message"
}
# Extra constraints are sourced, since assigned delays are not SDC
set extra [setting FLAT_EXTRA_SDC ""]
if {$extra ne ""} {
  info_line "extra constraints from $extra"
  if {[catch {source $extra} message]} {
    stop "$extra: $message"
  }
}

# Every clock gate keeps the unconditional arc that carries its rising edge.
# An ENA held at 1 would still take it away.
set held_open {}
set arcs 0
foreach gate $clock_gates {
  set name [get_full_name $gate]
  set pin [sta::find_pin $name/GCLK]
  if {$pin eq "NULL"} {
    continue
  }
  foreach vertex [$pin vertices] {
    set edges [$vertex in_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge cond] ne ""} {
        continue
      }
      incr arcs
      if {[$edge is_disabled_constant]} {
        lappend held_open $name
      }
    }
    $edges finish
  }
}
verdict [expr {$arcs == [llength $clock_gates] && ![llength $held_open]}] \
  "clock gates pass the rising edge: [llength $held_open] of [llength $clock_gates] held open, $arcs unconditional arcs [lrange $held_open 0 4]"

if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
  set ideal [lmap clock [all_clocks] { expr {[get_property $clock is_propagated] ? [continue] : [get_name $clock]} }]
  verdict [expr {![llength $ideal]}] "clocks propagated ([llength $ideal] ideal $ideal)"
} else {
  info_line "clocks ideal: the placed netlists have no clock tree"
}
if {!$estimate && [catch read_parasitics message]} {
  stop "parasitics: $message"
}

# Reports
# A report that can't be written fails and comes back empty.
proc write_report {name command} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    verdict 0 "$name: $message"
    return ""
  }
  set report [open $::out/$name w]
  puts $report $text
  close $report
  return $text
}

# Annotation
# Every driver with a load must have its whole net annotated. Input ports that
# drive nothing (unused address and data bits) have no net to extract.
if {!$estimate} {
  set annotation [write_report annotation.rpt {report_parasitic_annotation -report_unannotated}]
  set section ""
  set counts {}
  set bare {}
  set partial 0
  set unparsed {}
  foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
      set section bare
      dict set counts bare $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
      set section partial
      dict set counts partial $count
    } elseif {[regexp {^ (\S+)$} $line -> name] && $section eq "bare"} {
      lappend bare $name
    } elseif {[regexp {^ (\S+)$} $line -> name] && $section eq "partial"} {
      incr partial
    } elseif {[regexp {^  \S+$} $line] && $section eq "partial"} {
      continue
    } elseif {[string trim $line] ne ""} {
      lappend unparsed $line
    }
  }
  set loaded {}
  foreach name $bare {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      lappend unparsed $name
      continue
    }
    # A top port's net hangs on its terminal. An output with no net, such as
    # a dummy load of the clock tree (clkload*), drives nothing.
    set net [expr {[$pin is_top_level_port] ? [[$pin term] net] : [$pin net]}]
    if {$net ne "NULL" && [llength [sta::net_load_pins $net]]} {
      lappend loaded $name
    }
  }
  set parsed [expr {![llength $unparsed] && [dict exists $counts bare] && [dict exists $counts partial]
                    && [dict get $counts bare] == [llength $bare] && [dict get $counts partial] == $partial}]
  verdict $parsed "annotation report read ([llength $unparsed] lines not understood [lrange $unparsed 0 2])"
  verdict [expr {$parsed && ![llength $loaded] && !$partial}] \
    "every loaded net annotated: [llength $loaded] drivers without parasitics [lrange $loaded 0 4],\
     $partial partly annotated, [expr {[llength $bare] - [llength $loaded]}] drivers of nothing"
}

# Whole-design timing
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set setup_total [sta::total_negative_slack_cmd max]
set hold_total [sta::total_negative_slack_cmd min]
set setup_report [write_report setup.rpt {report_checks -path_delay max -group_path_count 20 -digits 3 \
  -fields {slew capacitance input_pin fanout}}]
set hold_report [write_report hold.rpt {report_checks -path_delay min -group_path_count 20 -digits 3 \
  -fields {slew capacitance input_pin fanout}}]
set structure_report [write_report check_setup.rpt {check_setup -verbose -loops -generated_clocks -multiple_clock -no_clock}]
set unconstrained_report [write_report unconstrained.rpt {check_setup -verbose -unconstrained_endpoints}]
set skew_report [write_report clock_skew.rpt {report_clock_skew -digits 3}]
verdict [regexp {slack \((MET|VIOLATED)\)} $setup_report] "setup report has paths ($out/setup.rpt)"
verdict [regexp {slack \((MET|VIOLATED)\)} $hold_report] "hold report has paths ($out/hold.rpt)"
verdict [string match *core_clk* $skew_report] "clock skew report has core_clk ($out/clock_skew.rpt)"
verdict [expr {[string trim $structure_report] eq ""}] "no loops, clockless registers or clock faults ($out/check_setup.rpt)"
# Unconstrained endpoints are counted but not judged here, since each level's
# own sign-off judges its constraints.
set unconstrained 0
if {[string trim $unconstrained_report] ne ""} {
  verdict [regexp {There are (\d+) unconstrained endpoints} $unconstrained_report -> unconstrained] \
    "unconstrained endpoint report read"
}
set gate_enable_names [lmap pin $gate_enables { get_full_name $pin }]
set at_gates [llength [lmap line [split $unconstrained_report \n] { expr {[string trim $line] in $gate_enable_names ? 1 : [continue]} }]]
info_line "unconstrained endpoints: $unconstrained, $at_gates of them clock gates' SE pins ($out/unconstrained.rpt)"
proc worst_endpoint {side} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return "no path"
  }
  return [get_full_name [get_property [lindex $ends 0] endpoint]]
}
verdict [expr {abs($setup) < 1e-6 && $setup >= 0}] \
  "setup worst slack [ns $setup] ns at [worst_endpoint max], total [ns $setup_total] ns"
verdict [expr {abs($hold) < 1e-6 && $hold >= 0}] \
  "hold worst slack [ns $hold] ns at [worst_endpoint min], total [ns $hold_total] ns"

# Partition configurations
# A small reader for the TOML that the configurations use: tables, arrays of
# tables, and keys with strings, numbers or one-line arrays of them. A file's
# own entries come before those of the file it includes.
proc toml_value {text} {
  set text [string trim $text]
  if {[regexp {^"((?:[^"\\]|\\.)*)"$} $text -> string]} {
    return $string
  }
  if {[string is double -strict $text]} {
    return $text
  }
  if {$text in {true false}} {
    return [expr {$text eq "true"}]
  }
  if {[regexp {^\[(.*)\]$} $text -> inner]} {
    set values {}
    while {[regexp {^\s*("(?:[^"\\]|\\.)*"|[-+0-9.eE]+)\s*(?:,|$)(.*)$} $inner -> item inner]} {
      lappend values [toml_value $item]
    }
    if {[string trim $inner] ne ""} {
      error "can't read the array $text"
    }
    return $values
  }
  error "can't read the value $text"
}

proc read_config {path} {
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel
  set entries {}
  set table ""
  set fields {}
  set include ""
  set pending ""
  foreach line $lines {
    regsub {^\s*#.*$} $line {} line
    regsub {\s+#[^"]*$} $line {} line
    if {[string trim $line] eq ""} {
      continue
    }
    # An array that goes on over several lines is read as one
    set line "$pending $line"
    if {[regexp {=\s*\[} $line] && [regexp -all {\[} $line] > [regexp -all {\]} $line]} {
      set pending $line
      continue
    }
    set pending ""
    if {[regexp {^\s*\[\[([A-Za-z0-9_.]+)\]\]\s*$} $line -> name] || [regexp {^\s*\[([A-Za-z0-9_.]+)\]\s*$} $line -> name]} {
      if {$table ne ""} {
        lappend entries [list $table $fields]
      }
      set table $name
      set fields {}
      continue
    }
    if {![regexp {^\s*([A-Za-z0-9_]+)\s*=\s*(.*)$} $line -> key value]} {
      error "$path: can't read '$line'"
    }
    if {[string index [string trim $value] 0] eq "\{"} {
      dict set fields $key [string trim $value]
    } elseif {$table eq "" && $key eq "include"} {
      set include [toml_value $value]
    } elseif {[catch {dict set fields $key [toml_value $value]} message]} {
      if {[string match timing* $table]} {
        error "$path: $message"
      }
    }
  }
  if {$table ne ""} {
    lappend entries [list $table $fields]
  }
  if {$include ne ""} {
    lappend entries {*}[read_config $include]
  }
  return $entries
}

# The first entry of a table for this name and mode that sets one of the keys
proc binding {entries table name keys} {
  foreach entry $entries {
    lassign $entry entry_table fields
    if {$entry_table ne $table} {
      continue
    }
    if {[dict exists $fields modes] && $::mode ni [dict get $fields modes]} {
      continue
    }
    set matched 0
    foreach pattern [dict get $fields name] {
      if {[string match [string map {[ \\[ ] \\]} $pattern] $name]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    foreach key $keys {
      if {[dict exists $fields $key]} {
        return [list $key [dict get $fields $key] [dict get $fields name]]
      }
    }
  }
  return {}
}

# Budgets
# The outside part in seconds, {group min max} from the partition's
# configuration, where the group is the names of the entry that binds. Pin
# timing (against = "pin") counts from another reference, which this check
# does not model, so such a port is left without a budget.
proc outside {entries port direction period} {
  set found [binding $entries timing.port $port [list ${direction}_ns ${direction}_pct]]
  set reference [lrange [binding $entries timing.port $port {against both_edges}] 0 1]
  if {![llength $found] || $reference in {{against pin} {both_edges 1}}} {
    return {}
  }
  lassign $found key values names
  set scale [expr {[string match *_pct $key] ? $period / 100.0 : 1e-9}]
  return [list $names {*}[lmap value $values { expr {$value * $scale} }]]
}

# Arrival paths at a pin: {tag {arrival required}} for each data tag of one
# side, rise and fall apart. Clock-network tags and tags without a clock of the
# SDC are left out.
proc pin_paths {pin side} {
  set found {}
  foreach vertex [$pin vertices] {
    foreach transition {rise fall} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        set tag [$path tag]
        if {[string match "*(clock *" $tag] || [lindex $tag 3] ni $::clock_names} {
          continue
        }
        dict set found $tag [list [$path arrival] [$path required]]
      }
      $paths finish
    }
  }
  return $found
}

proc leaf_pins {net} {
  set found {}
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {![$pin is_hierarchical]} {
      lappend found $pin
    }
  }
  $pins finish
  return $found
}

# Partitions alone
# {port {max {slack delay} min {slack delay}}} from the partition's session
# with its own constraints, "clock" for its clock port. A side without a path
# is left out.
proc read_alone {level} {
  set path $::out/alone_$level.tsv
  if {![file isfile $path]} {
    error "$path is missing, see $::out/alone_$level.log"
  }
  set channel [open $path]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  if {![string match "# end*" [lindex $lines end]]} {
    error "$path ends early, see $::out/alone_$level.log"
  }
  set ports {}
  foreach line [lrange $lines 1 end-1] {
    set fields [split $line \t]
    lassign $fields port direction side slack delay
    if {$side eq "clock"} {
      dict set ports $port clock
    } elseif {$side in {max min} && $slack eq "none"} {
      dict set ports $port $side {}
    } elseif {$side in {max min} && [string is double -strict $slack] && [string is double -strict $delay]} {
      dict set ports $port $side [list $slack $delay]
    } else {
      error "$path: can't read '$line'"
    }
  }
  return $ports
}

# Flat slack of one side at the leaf pins beyond a partition pin, "" where no
# constrained path reaches them. Tags of the clock network and those without
# a clock of the SDC are left out.
proc vertex_slack {pins side} {
  set slack ""
  foreach pin $pins {
    dict for {tag times} [pin_paths $pin $side] {
      lassign $times arrival required
      if {abs($required) > 1.0} {
        continue
      }
      set value [expr {$side eq "max" ? $required - $arrival : $arrival - $required}]
      set slack [expr {$slack eq "" ? $value : min($slack, $value)}]
    }
  }
  return $slack
}

# The same from the worst path through them. It takes clock reconvergence
# pessimism off, which the slack at a pin keeps.
proc path_slack {pins side} {
  set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -sort_by_slack]
  set slack ""
  foreach end $ends {
    set slack [expr {$slack eq "" ? [$end slack] : min($slack, [$end slack])}]
  }
  return $slack
}

# Leaf pins beyond a partition pin: the loads inside for an input, outside
# for an output. Clock pins are left out, since the budgets cover data only.
proc pins_beyond {instance hier_pin direction} {
  set net [$hier_pin net]
  if {$net eq "NULL"} {
    return {}
  }
  set found {}
  foreach pin [leaf_pins $net] {
    if {![$pin is_load] || [sta::is_clock $pin]} {
      continue
    }
    set inside [expr {[string first $instance/ [get_full_name $pin]] == 0}]
    if {$inside == ($direction eq "input")} {
      lappend found $pin
    }
  }
  return $found
}

# Logic value of a pin's net, where the mode's case analysis holds it
proc held_value {hier_pin} {
  set net [$hier_pin net]
  if {$net eq "NULL"} {
    return ""
  }
  foreach pin [leaf_pins $net] {
    set value [sta::pin_sim_logic_value $pin]
    if {$value in {0 1}} {
      return $value
    }
  }
  return ""
}

# Mean register clock arrival of each partition and of the top's own
# registers, as each level's own SDC counts it. The SDC helper leaves macros
# out only under openroad, so the SRAMs are named here.
proc level_means {} {
  set memories {}
  foreach cell [get_lib_cells */*] {
    if {[get_property $cell is_memory]} {
      lappend memories [get_name $cell]
    }
  }
  set means {}
  set sums {}
  dict for {clock pins} [::clock_arrival::latencies $memories] {
    dict for {pin corners} $pins {
      set instance [lindex [split [get_full_name $pin] /] 0]
      if {![dict exists $::partitions $instance]} {
        set instance $::top
      }
      dict for {scene time} $corners {
        dict lappend sums $instance,$clock $time
      }
    }
  }
  dict for {key times} $sums {
    dict set means $key [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  return $means
}

set clock_names [lmap clock [all_clocks] { get_name $clock }]
sta::find_requireds
set means [expr {$clocks eq "ideal" ? {} : [level_means]}]

# The top's SDC counts its port budgets from the register nearest the mean of
# every register in the flat design, which its own sign-off takes over the
# top's registers alone. A balanced tree keeps the two close.
if {[llength $means]} {
  set listed {}
  dict for {key time} $means {
    lappend listed "[string map {, " "} $key] [ns $time]"
  }
  info_line "mean register clock arrival (ns): [join $listed {, }]"
  foreach key [array names ::clock_arrival::chosen] {
    regexp {^([^,]*),(.*)$} $key -> clock pin
    info_line "the top's port budgets on $clock count from $pin"
  }
}
# Boundary check
# The outside part of a partition pin is the port delay that the partition's
# own constraints would need to give the slack that the flat design has there:
# its own delay, plus its slack alone, less the flat slack (setup), or plus the
# flat slack, less its slack alone (hold). What the partition keeps is timed
# alone as its sign-off times it, so the outside part holds everything else:
# the far side, the top's wire, the wire's load on the driver and its edge at
# the receiver, and the clock against the partition's reference register. A
# group is within its budget where the setup figure is at most the -max budget
# and the hold figure at least the -min budget.
# The flat slack is the least slack at the pins beyond, which keeps the clock
# reconvergence pessimism. The worst pins of each group are timed again along
# their worst path, until the next pin's figure can't be worse.
set report [open $out/boundary.rpt w]
puts $report "Partition pins: outside part and margin against the partition's budget (ns)"
puts $report "setup: outside = delay alone + slack alone - flat slack, margin = budget max - outside"
puts $report "hold:  outside = delay alone - slack alone + flat slack, margin = outside - budget min\n"
puts $report [format "%-12s %-32s %-3s %-28s %7s %7s  %8s %8s %8s %8s  %8s %8s %8s %8s" instance pin dir group \
  min max flat alone outside margin flat alone outside margin]
set groups_report [open $out/groups.rpt w]
puts $groups_report [format "%-12s %-40s %-3s %7s %7s  %8s %8s %-28s  %8s %8s %-28s  %5s" instance group dir \
  min max setup margin pin hold margin pin pins]
set figures {}
foreach {instance level} $partitions {
  set config [setting FLAT_CONFIG_$level signoff/$level.toml]
  if {[catch {read_config $config} entries]} {
    verdict 0 "$instance budgets: $entries"
    continue
  }
  if {[catch {read_alone $level} alone]} {
    verdict 0 "$instance alone: $alone"
    continue
  }
  set period [[get_clocks core_clk] period]
  set groups {}
  set budgets {}
  set members {}
  set unbudgeted {}
  set unknown {}
  foreach hier_pin [get_pins $instance/*] {
    set port [lindex [split [get_full_name $hier_pin] /] end]
    set direction [get_property $hier_pin direction]
    if {$direction ni {input output}} {
      continue
    }
    if {![dict exists $alone $port]} {
      lappend unknown $port
      continue
    }
    if {[dict get $alone $port] eq "clock"} {
      continue
    }
    set budget [outside $entries $port $direction $period]
    if {[llength $budget] != 3} {
      lappend unbudgeted $port
      continue
    }
    lassign $budget names outside_min outside_max
    set group [list $names $direction]
    if {![dict exists $groups $group]} {
      dict set groups $group {}
    }
    dict set budgets $group [list $outside_min $outside_max]
    dict lappend members [list $group pins] $port
    set beyond [pins_beyond $instance $hier_pin $direction]
    set row [list $instance $port [string range $direction 0 2] [join $names ,] [ns $outside_min] [ns $outside_max]]
    foreach side {max min} {
      set flat [vertex_slack $beyond $side]
      set own [expr {[dict exists $alone $port $side] ? [dict get $alone $port $side] : {}}]
      if {$flat eq "" && ![llength $own]} {
        dict lappend members [list $group $side,pathless] $port
        lappend row - - - -
        continue
      }
      if {$flat eq ""} {
        dict lappend members [list $group $side,unused] $port
        lappend row - [ns [lindex $own 0]] - -
        continue
      }
      if {![llength $own]} {
        dict lappend members [list $group $side,unmeasured] $port
        lappend row [ns $flat] - - -
        continue
      }
      lassign $own own_slack own_delay
      if {$side eq "max"} {
        set figure [expr {$own_delay + $own_slack - $flat}]
        set margin [expr {$outside_max - $figure}]
      } else {
        set figure [expr {$own_delay - $own_slack + $flat}]
        set margin [expr {$figure - $outside_min}]
      }
      dict lappend members [list $group $side,measured] [list $margin $figure $flat $port $beyond]
      lappend row [ns $flat] [ns $own_slack] [ns $figure] [ns $margin]
    }
    puts $report [format "%-12s %-32s %-3s %-28s %7s %7s  %8s %8s %8s %8s  %8s %8s %8s %8s" {*}$row]
  }
  verdict [expr {![llength $unbudgeted]}] \
    "$instance has a budget for every pin in $config ([llength $unbudgeted] without [lrange $unbudgeted 0 4])"
  verdict [expr {![llength $unknown]}] \
    "$instance pins all timed alone ([llength $unknown] not in $out/alone_$level.tsv [lrange $unknown 0 4])"
  dict set figures $instance [list $groups $budgets $members]
}
close $report

# Groups
# Every pin is read above before any search with -through, since such a search
# leaves the arrivals and required times at the pins incomplete.
set recheck_limit 12
set measured_groups 0
dict for {instance lists} $figures {
  lassign $lists groups budgets members
  foreach group [dict keys $groups] {
    lassign $group names direction
    lassign [dict get $budgets $group] outside_min outside_max
    set fields {}
    dict for {key values} $members {
      if {[lindex $key 0] eq $group} {
        dict set fields [lindex $key 1] $values
      }
    }
    set pins [llength [dict get $fields pins]]
    set label "$instance [join $names {, }] [expr {$direction eq "input" ? "in" : "out"}]"
    set sides {}
    set passed 1
    set row [list $instance [join $names ,] [string range $direction 0 2] [ns $outside_min] [ns $outside_max]]
    foreach side {max min} check {setup hold} {
      set measured [expr {[dict exists $fields $side,measured] ? [dict get $fields $side,measured] : {}}]
      set counts {}
      foreach kind {pathless unused unmeasured} {
        set count [expr {[dict exists $fields $side,$kind] ? [llength [dict get $fields $side,$kind]] : 0}]
        if {$count} {
          lappend counts "$count $kind"
        }
      }
      set unmeasured [expr {[dict exists $fields $side,unmeasured] ? [dict get $fields $side,unmeasured] : {}}]
      if {[llength $unmeasured]} {
        set passed 0
        lappend sides "$check can't be measured at [lrange $unmeasured 0 2] (timed flat, not alone)"
        lappend row - - -
        continue
      }
      if {![llength $measured]} {
        set held [lsort -unique [lmap port [dict get $fields pins] { held_value [get_pins $instance/$port] }]]
        if {[llength $held] == 1 && $held in {0 1}} {
          lappend sides "$check: no path, held at $held in $mode"
          lappend row held - -
        } else {
          set passed 0
          lappend sides "$check can't be measured: no pin has a path at both levels ([join $counts {, }])"
          lappend row - - -
        }
        continue
      }

      # Worst pin, timed again along its path
      set ranked [lsort -real -index 0 $measured]
      set worst ""
      set rechecked 0
      foreach item $ranked {
        lassign $item margin figure flat port beyond
        if {$worst ne "" && ($margin >= [lindex $worst 0] || $rechecked == $recheck_limit)} {
          if {$margin < [lindex $worst 0]} {
            set worst [list $margin $figure $port]
          }
          break
        }
        set exact [path_slack $beyond $side]
        incr rechecked
        if {$exact ne ""} {
          set shift [expr {$side eq "max" ? $flat - $exact : $exact - $flat}]
          set figure [expr {$figure + $shift}]
          set margin [expr {$margin + ($side eq "max" ? -$shift : $shift)}]
        }
        if {$worst eq "" || $margin < [lindex $worst 0]} {
          set worst [list $margin $figure $port]
        }
      }
      lassign $worst margin figure port
      if {$margin < 0} {
        set passed 0
      }
      set paths [llength $measured]
      lappend sides [format "%s %s at %s, margin %s (%d of %d pins%s)" $check [ns $figure] $port [ns $margin] \
        $paths $pins [expr {[llength $counts] ? ", [join $counts {, }]" : ""}]]
      lappend row [ns $figure] [ns $margin] $port
    }
    incr measured_groups
    lappend row $pins
    puts $groups_report [format "%-12s %-40s %-3s %7s %7s  %8s %8s %-28s  %8s %8s %-28s  %5s" {*}$row]
    verdict $passed [format "%s (budget %s / %s ns): %s" $label [ns $outside_min] [ns $outside_max] [join $sides {; }]]
  }
}
close $groups_report
verdict [expr {$measured_groups > 0}] "boundary reports written ($out/groups.rpt, $out/boundary.rpt)"
finish
