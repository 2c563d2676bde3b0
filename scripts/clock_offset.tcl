# Offset between clk and aclk at the top's pins that the crossings tolerate
# An aclk that arrives d ps after clk adds d to the setup slack and takes d
# from the hold slack of every path from core_clk to axi_clk, and does the
# opposite on paths back. The constraints already give those paths the
# promised offset ($clock_offset) as uncertainty, so aclk may trail clk by that
# offset plus the least of the first direction's hold slack and the second's
# setup slack, and lead it by the offset plus the least of the other two, over
# both corners. One mode per session.
set mode $::env(OFFSET_MODE)
set database $::env(OFFSET_DB)
set parasitics $::env(OFFSET_SPEF)
set out $::env(OFFSET_OUT)
set corners {slow fast}
set library_lists [dict create slow $::env(FLOW_LIBS) fast $::env(FLOW_FAST_LIBS)]
source $::env(FLOW_PLATFORM)/liberty_suppressions.tcl

define_corners {*}$corners
foreach corner $corners {
  foreach library [dict get $library_lists $corner] {
    read_liberty -corner $corner $library
  }
}
read_db $database
set ::clock_tree_built 1
if {[info exists ::env(OFFSET_MUTATION)] && $::env(OFFSET_MUTATION) ne ""} {
  set level gunzburg_atr
  source $::env(OFFSET_MUTATION)
}

proc ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

# Worst slack from one clock's registers and ports to the other's
proc worst_slack {from to delay corner} {
  set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
    -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    error "no $delay path from $from to $to at $corner"
  }
  set path [lindex $paths 0]
  return [list [ps [$path slack]] [get_full_name [$path pin]]]
}

# Clock gates in the shift mode
# As in the hand-off SDC's measurement: with scan_enable held at 1, OpenSTA
# drops the rising edge through a clock gate, and the scan entry latches behind
# one crash its first timing update, so the gates' SE pins are don't care.
if {$mode eq "shift"} {
  sta::suppress_msg_id 1521
  set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
  set_logic_dc [get_pins -of_objects $clock_gates -filter "lib_pin_name == SE"]
}

read_sdc constraints/gunzburg_atr.$mode.sdc
set_propagated_clock [all_clocks]
if {![info exists ::clock_offset]} {
  error "constraints/gunzburg_atr.$mode.sdc sets no clock_offset"
}
if {$parasitics eq "placement"} {
  source $::env(FLOW_PLATFORM)/setRC.tcl
  estimate_parasitics -placement
} else {
  foreach corner $corners {
    read_spef -corner $corner $parasitics
  }
}

set report [open $out w]
puts $report "Crossings between core_clk and axi_clk, $mode mode, on $database with $parasitics (ps)"
puts $report "Slack with the promised offset of $::clock_offset ps as uncertainty"
puts $report [format "%-5s %-17s %9s %9s  %s" corner from-to setup hold "worst hold endpoint"]
set trail {}
set lead {}
foreach corner $corners {
  foreach {from to} {core_clk axi_clk axi_clk core_clk} {
    lassign [worst_slack $from $to max $corner] setup setup_pin
    lassign [worst_slack $from $to min $corner] hold hold_pin
    puts $report [format "%-5s %-17s %9s %9s  %s" $corner $from-$to $setup $hold $hold_pin]
    if {$from eq "core_clk"} {
      lappend trail $hold
      lappend lead $setup
    } else {
      lappend trail $setup
      lappend lead $hold
    }
  }
}

set trail_limit [expr {$::clock_offset + [tcl::mathfunc::min {*}$trail]}]
set lead_limit [expr {$::clock_offset + [tcl::mathfunc::min {*}$lead]}]
puts $report "$mode: aclk may trail clk by $trail_limit ps and lead it by $lead_limit ps"
close $report
set channel [open $out]
puts -nonewline [read $channel]
close $channel
if {min($trail_limit, $lead_limit) < $::clock_offset} {
  puts "FAIL clock offset $mode: the crossings do not take the promised $::clock_offset ps"
  exit 1
}
if {$parasitics eq "placement"} {
  puts "estimate clock offset $mode: $::clock_offset ps each way on placement parasitics, not a pass"
} else {
  puts "pass clock offset $mode: $::clock_offset ps each way"
}
