# Clock tree skew and insertion delay of a level at one corner
set database $::env(CHECK_DB)
set corner $::env(CHECK_CORNER)
if {![file exists $database]} {
  puts "FAIL  no clock tree database $database"
  exit 1
}
source flow/stages/common.tcl
read_db $database
if {[info exists ::env(CHECK_MUTATION)] && $::env(CHECK_MUTATION) ne ""} {
  source $::env(CHECK_MUTATION)
}
# Port delays count from the registers' mean clock arrival once a tree is built
set ::clock_tree_built 1
read_constraints constraints/$level.func.sdc
source $platform/setRC.tcl

# Parasitics: extracted where the database is routed, from the global routes
# where it has them, otherwise estimated from placement (or as CHECK_PARASITICS
# says, for a test case whose new nets have no routes). The clocks are
# propagated first, because an ideal clock net gets no estimate and would time
# as if it had no wire.
set_propagated_clock [all_clocks]
set routing "placement"
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routing "wires"
    break
  }
  if {[llength [$net getGuides]]} {
    set routing "guides"
  }
}
if {[info exists ::env(CHECK_PARASITICS)]} {
  set routing $::env(CHECK_PARASITICS)
}
switch $routing {
  wires {
    # The extractor keeps its result in the database, so it goes to timing
    # through a SPEF
    set spef build/targets/$level/check_clock_$corner.spef
    file mkdir [file dirname $spef]
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
    set parasitics "extracted"
  }
  guides {
    estimate_parasitics -global_routing
    set parasitics "estimated from global routes"
  }
  default {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
  }
}
puts "info  $level at the $corner corner, $database ([clock format [file mtime $database] -format {%Y-%m-%d %H:%M} -gmt 1] UTC), parasitics $parasitics"
puts "info  figures are late arrivals of the rising clock edge in ps, with the 5% OCV derate"

# Limits
# Port registers within 5% of the core_clk period of their clock's mean arrival (the specification's skew at port registers)
set window [expr {0.05 * 909}]
# Crossing registers of axi_clk and core_clk within the 8 ps hold uncertainty of each other (the specification's uncertainty)
set crossing_limit 8.0
# Every partition register in the same window, since the top balances the whole partition through one view figure
set partition_window $window

set failures 0
proc report {passed message} {
  puts "[expr {$passed ? {pass} : {FAIL}}]  $message"
  incr ::failures [expr {!$passed}]
}

# Every clock net has parasitics
# The tree's dummy loads drive nothing and are left out.
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> count]} {
  report 0 "parasitic annotation report read"
}
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set bare {}
foreach line [lrange [split $annotation \n] 1 end] {
  set name [lindex $line 0]
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1 && [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]]] < 2} continue
  if {$name in $clock_ports || ([llength $pin] == 1 && [llength [get_property $pin clocks]])} {
    lappend bare $name
  }
}
report [expr {![llength $bare]}] "parasitics on every clock net ([llength $bare] without: [lrange $bare 0 2])"

# Insertion delay inside each partition, from its timing view
proc view_insertion_delays {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  if {![regexp {time_unit\s*:\s*"1ps"} $text] || ![regexp {\n\s*cell\s*\(\s*"?(\w+)"?\s*\)} $text -> cell]} {
    return {}
  }
  set found {}
  set pin ""
  set type ""
  set table ""
  foreach line [split $text \n] {
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
      set type ""
    }
    if {[regexp {^\s*timing\s*\(} $line]} {
      set type ""
      set table ""
    }
    regexp {timing_type\s*:\s*(\w+)} $line -> type
    regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)} $line -> table
    if {$type eq "max_clock_tree_path" && $table eq "cell_rise" && [regexp {values\("([-0-9.eE+]+)"\)} $line -> value]} {
      dict set found $cell $pin $value
    }
  }
  return $found
}
set insertion [dict create]
foreach lib $::env(FLOW_LIBS) {
  if {[string match */views/*.lib $lib]} {
    set delays [view_insertion_delays $lib]
    report [expr {[dict size $delays] == 1}] "clock tree path read from [file tail $lib] ($delays)"
    set insertion [dict merge $insertion $delays]
  }
}

# Clock arrival at every register clock pin
# A partition's clock pin counts with the insertion delay of its view, so that
# it stands for the partition's own registers.
set arrivals [dict create]
set register_clock [dict create]
set latches [lmap pin [all_registers -level_sensitive -clock_pins] {get_full_name [get_cells -of_objects $pin]}]
set unclocked {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [get_cells -of_objects $pin]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    set master [get_property $inst ref_name]
    set port [get_property $pin lib_pin_name]
    if {[dict exists $insertion $master]} {
      if {![dict exists $insertion $master $port]} {
        lappend unclocked "[get_full_name $pin] (no clock tree path in its view)"
        continue
      }
      set arrival [expr {$arrival + [dict get $insertion $master $port]}]
    }
    dict set arrivals $name [get_full_name $inst] $arrival
    dict set register_clock [get_full_name $inst] $name
  }
}
report [expr {![llength $unclocked]}] "every register clock pin has a clock arrival ([llength $unclocked] not: [lrange $unclocked 0 2])"

proc spread {clock instances} {
  set values [lmap inst $instances {dict get $::arrivals $clock $inst}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list $low $mean $high]
}

# Insertion delay and skew by clock
foreach clock [dict keys $arrivals] {
  set sinks [dict keys [dict get $arrivals $clock]]
  lassign [spread $clock $sinks] low mean high
  puts [format "info  %s insertion delay at %d sinks: min %.1f, mean %.1f, max %.1f, skew %.1f" \
    $clock [llength $sinks] $low $mean $high [expr {$high - $low}]]
}
foreach {master pins} $insertion {
  dict for {pin value} $pins {
    puts "info  $master view: clock tree path $value at $pin"
  }
}

# Registers outside a window around their clock's mean arrival
proc window_check {clock instances limit what} {
  if {![llength $instances]} {
    report 0 "$clock: no $what found"
    return
  }
  lassign [spread $clock $instances] low mean high
  set outside {}
  foreach inst $instances {
    set offset [expr {[dict get $::arrivals $clock $inst] - $mean}]
    if {abs($offset) > $limit} {
      lappend outside [list [expr {abs($offset)}] $inst [format %+.1f $offset]]
    }
  }
  set outside [lmap entry [lsort -real -decreasing -index 0 $outside] {lrange $entry 1 2}]
  set worst [expr {max($high - $mean, $mean - $low)}]
  report [expr {![llength $outside]}] [format "%s: %d %s within %.2f of the mean %.1f (min %.1f, max %.1f, worst %.1f off, %d outside%s)" \
    $clock [llength $instances] $what $limit $mean $low $high $worst [llength $outside] \
    [expr {[llength $outside] ? ": [join [lmap entry [lrange $outside 0 2] {join $entry}] {, }]" : ""}]]
}

# The instance behind each pin, where it is a register of a known clock
proc registers_of {pins} {
  set found {}
  foreach pin $pins {
    set inst [get_full_name [get_cells -quiet -of_objects $pin]]
    if {[dict exists $::register_clock $inst]} {
      dict set found $inst [dict get $::register_clock $inst]
    }
  }
  return $found
}

if {$level eq "gunzburg_atr"} {
  # Port registers, and every partition clock pin through its view. The scan
  # enable is held at 0 in the functional mode.
  set inputs [lmap port [all_inputs -no_clocks] {expr {[get_name $port] eq "scan_enable" ? [continue] : $port}}]
  set on_ports [registers_of [get_fanout -from $inputs -endpoints_only -flat]]
  set on_ports [dict merge $on_ports [registers_of [get_fanin -to [all_outputs] -startpoints_only -flat]]]
  set partitions {}
  foreach master [dict keys $insertion] {
    foreach inst [get_cells -filter "ref_name == $master" *] {
      set name [get_full_name $inst]
      if {![dict exists $register_clock $name]} continue
      set clock [dict get $register_clock $name]
      set total [dict get $arrivals $clock $name]
      set inside [lindex [dict values [dict get $insertion $master]] 0]
      puts [format "info  %s: %s %.1f at its clock pin, %.1f inside from its view, %.1f in all" $name $clock [expr {$total - $inside}] $inside $total]
      lappend partitions $name
      dict set on_ports $name $clock
    }
  }
  foreach clock [dict keys $arrivals] {
    set members [dict keys [dict filter $on_ports value $clock]]
    set count [llength [lmap inst $members {expr {$inst in $partitions ? $inst : [continue]}}]]
    window_check $clock $members $window "port registers ($count of them partition clock pins)"
  }

  # Registers that cross between the clocks, pair by pair. Scan inputs and
  # lockup latches are left out: in shift the latch holds the data for half a
  # cycle, so a difference in arrival there does not reach hold.
  set pairs {}
  dict for {inst clock} $register_clock {
    if {$clock ne "axi_clk" || $inst in $latches} continue
    set cell [get_cells $inst]
    set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
    set data [get_pins -quiet -of_objects $cell -filter "direction == input && lib_pin_name == D"]
    set reached {}
    if {[llength $outputs]} {
      foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
        if {![string match scan_* [get_property $pin lib_pin_name]] && [get_property $pin lib_pin_name] ni {SI SE}} {
          lappend reached $pin
        }
      }
    }
    if {[llength $data]} {
      lappend reached {*}[get_fanin -to $data -startpoints_only -flat]
    }
    dict for {other other_clock} [registers_of $reached] {
      if {$other_clock eq "core_clk" && $other ni $latches} {
        set difference [expr {[dict get $arrivals axi_clk $inst] - [dict get $arrivals core_clk $other]}]
        lappend pairs [list $difference $inst $other]
      }
    }
  }
  if {![llength $pairs]} {
    report 0 "no register pair crossing between axi_clk and core_clk found"
  } else {
    set pairs [lsort -real -index 0 $pairs]
    set outside [lsearch -all -inline -not -exact [lmap pair $pairs {
      expr {abs([lindex $pair 0]) > $crossing_limit ? $pair : ""}}] ""]
    set worst [expr {abs([lindex $pairs 0 0]) > abs([lindex $pairs end 0]) ? [lindex $pairs 0] : [lindex $pairs end]}]
    set mean [expr {[tcl::mathop::+ {*}[lmap pair $pairs {lindex $pair 0}]] / [llength $pairs]}]
    report [expr {![llength $outside]}] [format "axi_clk at %d crossing pairs within %.1f of core_clk at the other end (from %+.1f to %+.1f, mean %+.2f, worst %s to %s, %d outside)" \
      [llength $pairs] $crossing_limit [lindex $pairs 0 0] [lindex $pairs end 0] $mean [lindex $worst 1] [lindex $worst 2] [llength $outside]]
  }
} else {
  foreach clock [dict keys $arrivals] {
    window_check $clock [dict keys [dict get $arrivals $clock]] $partition_window "registers"
  }

  # The figure that the top takes from this level's view
  set view $build/views/${level}_$corner.lib
  set delays [expr {[file exists $view] ? [view_insertion_delays $view] : {}}]
  if {[dict exists $delays $level]} {
    lassign [spread core_clk [dict keys [dict get $arrivals core_clk]]] low mean high
    dict for {pin value} [dict get $delays $level] {
      puts [format "info  %s (%s): clock tree path %.1f at %s, against %.1f to %.1f here" [file tail $view] \
        [clock format [file mtime $view] -format {%H:%M} -gmt 1] $value $pin $low $high]
    }
  } else {
    puts "info  no view with a clock tree path at $view to compare"
  }
}

puts "$failures failed"
if {$failures} {
  exit 1
}
