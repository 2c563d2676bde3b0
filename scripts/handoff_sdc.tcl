# Stand-alone hand-off constraints of one level and mode
# The flow's SDC finds the port budgets' reference register with the sign-off
# tool's at_mean_arrival, which an integrator does not have. We read that SDC
# on the routed database with its extracted parasitics at SS, FF and TT,
# measure each clock's mean arrival at the level's registers, and write the SDC
# again with every sourced file inlined and each reference replaced by a virtual
# clock whose latency is that mean at the corner the reader picks.
set level $::env(FLOW_LEVEL)
set mode $::env(HANDOFF_MODE)
set output $::env(HANDOFF_SDC)
set database $::env(HANDOFF_DB)
set parasitics $::env(HANDOFF_SPEF)
set corners {slow fast typical}
set library_lists [dict create slow $::env(FLOW_LIBS) fast $::env(FLOW_FAST_LIBS) \
  typical $::env(HANDOFF_TYPICAL_LIBS)]
source $::env(FLOW_PLATFORM)/liberty_suppressions.tcl

# The flow's constraints, as text with every project file inlined
proc inline {path} {
  set channel [open $path]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  set text {}
  foreach line $lines {
    if {[regexp {^\s*source \[file join \[file dirname \[info script\]\] (\S+)\]\s*$} $line -> name]} {
      lappend text {*}[inline [file join [file dirname $path] $name]]
    } else {
      lappend text $line
    }
  }
  return $text
}
set source_sdc constraints/$level.$mode.sdc
set lines [inline $source_sdc]
if {[string match "#*" [lindex $lines 0]]} {
  set lines [lrange $lines 1 end]
}
while {[lindex $lines 0] eq ""} {
  set lines [lrange $lines 1 end]
}

# Session: routed database, three corners, the flow's constraints
define_corners {*}$corners
foreach corner $corners {
  foreach library [dict get $library_lists $corner] {
    read_liberty -corner $corner $library
  }
}
read_db $database

# Clock gates in the shift mode
# With scan_enable held at 1, OpenSTA drops the rising edge through a clock
# gate: the registers behind the gates would fall out of the mean, and at the
# top the scan entry latches behind one crash its first timing update. So, as
# in the flat timing, the gates' SE pins are don't care for the measurement.
if {$mode eq "shift"} {
  sta::suppress_msg_id 1521
  set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
  set_logic_dc [get_pins -of_objects $clock_gates -filter "lib_pin_name == SE"]
}

set ::clock_tree_built 1
read_sdc $source_sdc
foreach corner $corners {
  read_spef -corner $corner $parasitics
}

# Clock properties to copy onto each reference clock
set written [file join [file dirname $output] .$level.$mode.written.sdc]
write_sdc -no_timestamp $written
set channel [open $written]
set written_lines [split [read $channel] \n]
close $channel
file delete $written
proc uncertainty_lines {clock reference} {
  set found {}
  foreach line $::written_lines {
    if {[regexp {^set_clock_uncertainty (.*) (?:\[get_clocks \{?([^\s\}]+)\}?\]|\{?([^\s\}\[]+)\}?)$} $line -> \
          options listed named] && "$listed$named" eq $clock} {
      set options [lmap word $options {expr {[string is double -strict $word] ? [format %g $word] : $word}}]
      lappend found "set_clock_uncertainty $options \[get_clocks $reference\]"
    }
  }
  if {![llength $found]} {
    error "$::source_sdc: $clock has no clock uncertainty to copy"
  }
  return $found
}

proc ps {value} {
  return [regsub {\.0$} [format %.1f $value] {}]
}

# Hand-off text
set commit [expr {[info exists ::env(HANDOFF_COMMIT)] ? $::env(HANDOFF_COMMIT) : "unknown"}]
set text [list \
  "# $level, $mode mode: hand-off constraints (ps, fF)" \
  "# Written by scripts/handoff_sdc.tcl at commit $commit from $source_sdc" \
  "# and the routed database $database; edit those, not this file." \
  ""]
set references {}
foreach line $lines {
  if {[regexp {^\s*source\s+/opt/signoff/sdc\.tcl\s*$} $line]} {
    lappend text \
      "# Port budgets' reference" \
      "# The budgets count from each clock's mean arrival at this level's own" \
      "# registers. It stands here as a virtual clock with that mean as its latency," \
      "# measured on the routed database with extracted parasitics. Set" \
      "# ::handoff_corner to slow, fast or typical, as the Liberty in use, before" \
      "# reading this file; slow is taken otherwise. Only the real clocks are" \
      "# propagated, since a propagated virtual clock would drop its latency." \
      "if {!\[info exists ::handoff_corner\]} {" \
      "  set ::handoff_corner slow" \
      "}" \
      "set_propagated_clock \[all_clocks\]"
    continue
  }
  if {[regexp {^\s*set (\w+) \[at_mean_arrival (\w+)\]\s*$} $line -> variable clock]} {
    set clock_object [sta::find_clock $clock]
    if {$clock_object eq "NULL"} {
      error "$source_sdc: at_mean_arrival names $clock, which is no clock"
    }
    set period [sta::time_sta_ui [$clock_object period]]
    set waveform [lmap edge [$clock_object waveform] {ps [sta::time_sta_ui $edge]}]
    set reference ${clock}_reference
    set latencies {}
    foreach corner $corners {
      lappend latencies $corner [ps [mean_clock_arrival $clock $corner]]
    }
    lappend references "$clock: [join [lmap {corner value} $latencies {string cat "$corner $value"}] {, }]"
    lappend text \
      "" \
      "# $clock at its registers' mean arrival" \
      "array set ${clock}_mean_arrival {$latencies}" \
      "create_clock -name $reference -period [ps $period] -waveform {$waveform}" \
      {*}[uncertainty_lines $clock $reference] \
      "set_clock_latency \$${clock}_mean_arrival(\$::handoff_corner) \[get_clocks $reference\]" \
      "set $variable {-clock $reference}"
    continue
  }
  if {[regexp {^\s*source\s} $line] || [regexp {at_mean_arrival|mean_clock_arrival|/opt/signoff} $line]} {
    error "$source_sdc: no stand-alone form for: $line"
  }
  lappend text $line
}
if {![llength $references]} {
  error "$source_sdc: no at_mean_arrival reference found"
}

set channel [open $output w]
puts $channel [join $text \n]
close $channel
puts "$output: [join $references {; }] ps"
