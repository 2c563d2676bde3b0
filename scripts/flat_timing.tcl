# Flat timing of the top with its partitions' own netlists and parasitics
# Method: every level is read from its own netlist and SPEF and timed with the top's SDC. At each partition pin that
# a path crosses, the part inside (boundary net included) must fit the partition's budget, as its own SDC counts it.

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
        return [list $key [dict get $fields $key]]
      }
    }
  }
  return {}
}

# Budgets
# The outside part in seconds, {min max} from the partition's configuration.
# Pin timing (against = "pin") counts from another reference, which this
# check does not model, so such a port is left without a budget.
proc outside {entries port direction period} {
  set found [binding $entries timing.port $port [list ${direction}_ns ${direction}_pct]]
  set reference [binding $entries timing.port $port {against both_edges}]
  if {![llength $found] || $reference in {{against pin} {both_edges 1}}} {
    return {}
  }
  lassign $found key values
  set scale [expr {[string match *_pct $key] ? $period / 100.0 : 1e-9}]
  return [lmap value $values { expr {$value * $scale} }]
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

# Boundary check of one partition pin
# Input: inside slack = required at the boundary net's driver for the inside
# loads, less (mean arrival + outside budget). Output: inside slack = (next
# edge + mean arrival - outside budget - uncertainty) less the arrival at the
# far end of the net. Hold alike, on the same edge and with the hold budget.
# Returns {setup_slack hold_slack} in seconds, "" where no path crosses.
proc boundary_slacks {instance hier_pin direction budget mean period uncertainty} {
  set net [$hier_pin net]
  if {$net eq "NULL"} {
    return {"" ""}
  }
  set inside {}
  set outside_pins {}
  set driver ""
  foreach pin [leaf_pins $net] {
    if {[$pin is_driver]} {
      set driver $pin
    }
    if {[$pin is_load]} {
      if {[string first $instance/ [get_full_name $pin]] == 0} {
        lappend inside $pin
      } else {
        lappend outside_pins $pin
      }
    }
  }
  if {$driver eq ""} {
    return {"" ""}
  }
  lassign $budget outside_min outside_max
  set result {}
  foreach side {max min} {
    set slack ""
    if {$direction eq "input"} {
      set at_driver [pin_paths $driver $side]
      foreach load $inside {
        if {[sta::is_clock $load]} {
          continue
        }
        dict for {tag times} [pin_paths $load $side] {
          lassign $times arrival required
          if {abs($required) > 1.0} {
            continue
          }
          if {![dict exists $at_driver $tag]} {
            error "[get_full_name $load]: no path at the driver [get_full_name $driver] for tag $tag"
          }
          set required [expr {$required - ($arrival - [lindex [dict get $at_driver $tag] 0])}]
          set value [expr {$side eq "max" ? $required - $mean - $outside_max : $mean + $outside_min - $required}]
          set slack [expr {$slack eq "" ? $value : min($slack, $value)}]
        }
      }
    } else {
      foreach load $outside_pins {
        dict for {tag times} [pin_paths $load $side] {
          lassign $times arrival
          lassign $uncertainty hold_uncertainty setup_uncertainty
          set value [expr {$side eq "max" ? $period + $mean - $setup_uncertainty - $outside_max - $arrival
                                           : $arrival - ($mean - $outside_min + $hold_uncertainty)}]
          set slack [expr {$slack eq "" ? $value : min($slack, $value)}]
        }
      }
    }
    lappend result $slack
  }
  return $result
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
set report [open $out/boundary.rpt w]
puts $report "Partition pins: inside slack against the partition's budget (ns)"
puts $report "Input: required time at the boundary net's driver for the loads inside, less the mean register clock arrival and the outside budget."
puts $report "Output: the next edge plus the mean arrival, less the outside budget and uncertainty, less the arrival at the far end of the net.\n"
puts $report [format "%-12s %-40s %-6s %8s %8s %8s %9s %9s" instance pin dir mean out_min out_max setup hold]
set total_checked 0
foreach {instance level} $partitions {
  set config [setting FLAT_CONFIG_$level signoff/$level.toml]
  if {[catch {read_config $config} entries]} {
    verdict 0 "$instance budgets: $entries"
    continue
  }
  set clock core_clk
  set period [[get_clocks $clock] period]
  set found [binding $entries timing.clock $clock uncertainty_ns]
  if {![llength $found]} {
    verdict 0 "$instance budgets: $config gives no uncertainty for $clock in $mode"
    continue
  }
  set uncertainty [lmap value [lindex $found 1] { expr {$value * 1e-9} }]
  # Ideal clocks count from the edge itself, as the helper does before the tree
  if {$clocks eq "ideal"} {
    set mean 0.0
  } elseif {[dict exists $means $instance,$clock]} {
    set mean [dict get $means $instance,$clock]
  } else {
    verdict 0 "$instance budgets: no register of $instance is clocked by $clock"
    continue
  }
  set worst {}
  set counts {}
  set errors {}
  set unbudgeted {}
  foreach hier_pin [get_pins $instance/*] {
    set port [lindex [split [get_full_name $hier_pin] /] end]
    set direction [get_property $hier_pin direction]
    if {$direction ni {input output}} {
      continue
    }
    set budget [outside $entries $port $direction $period]
    if {[llength $budget] != 2} {
      lappend unbudgeted $port
      continue
    }
    if {[catch {boundary_slacks $instance $hier_pin $direction $budget $mean $period $uncertainty} slacks]} {
      lappend errors "$port: $slacks"
      continue
    }
    puts $report [format "%-12s %-40s %-6s %8s %8s %8s %9s %9s" $instance $port $direction [ns $mean] \
      [ns [lindex $budget 0]] [ns [lindex $budget 1]] \
      {*}[lmap slack $slacks { expr {$slack eq "" ? "-" : [ns $slack]} }]]
    foreach check {setup hold} slack $slacks {
      if {$slack eq ""} {
        dict incr counts $direction,$check,untimed
        continue
      }
      dict incr counts $direction,$check,timed
      incr total_checked
      set key $direction,$check
      if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
        dict set worst $key [list $slack $port [lindex $budget [expr {$check eq "setup"}]]]
      }
    }
  }
  verdict [expr {![llength $unbudgeted]}] \
    "$instance has a budget for every pin in $config ([llength $unbudgeted] without [lrange $unbudgeted 0 4])"
  verdict [expr {![llength $errors]}] "$instance pins timed ([llength $errors] errors [lrange $errors 0 1])"
  foreach direction {input output} {
    foreach check {setup hold} {
      set key $direction,$check
      set timed [expr {[dict exists $counts $key,timed] ? [dict get $counts $key,timed] : 0}]
      set untimed [expr {[dict exists $counts $key,untimed] ? [dict get $counts $key,untimed] : 0}]
      if {!$timed} {
        verdict 0 "$instance ${direction}s inside budget ($check): no $direction pin is timed ($untimed without a path)"
        continue
      }
      lassign [dict get $worst $key] slack port budget
      verdict [expr {$slack >= 0}] [format "%s %ss inside budget (%s): worst %s ns at %s, %s ns outside, %d pins (%d without a path)" \
        $instance $direction $check [ns $slack] $port [ns $budget] $timed $untimed]
    }
  }
}
close $report
verdict [expr {$total_checked > 0}] "boundary report written ($out/boundary.rpt)"
finish
