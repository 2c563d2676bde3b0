# Placed figures: slow corner, ideal clocks, scan flops and clock gates in place
set reports $build/reports
set block [ord::get_db_block]
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1 > $reports/7_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/7_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_electrical.rpt

# Cell and area figures
set counts [dict create all 0 tap 0 flop 0 clock_gate 0 macro 0 SL 0 L 0 R 0]
set cell_area 0.0
set macro_area 0.0
set micron [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    dict incr counts macro
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* $name]} {
    dict incr counts tap
    continue
  }
  dict incr counts all
  regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt
  dict incr counts $vt
  if {[regexp {^(SDF|DLL)} $name]} { dict incr counts flop }
  if {[string match ICG* $name]} { dict incr counts clock_gate }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]

set summary [open $reports/7_place_summary.txt w]
puts $summary "level $level"
puts $summary [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
puts $summary [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
puts $summary [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
puts $summary [format "setup_violators %d" [sta::endpoint_violation_count max]]
puts $summary [format "core_um %.3f x %.3f" [expr {[$core dx] / double($micron)}] [expr {[$core dy] / double($micron)}]]
puts $summary [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $summary "cells [dict get $counts all] (standard cells less taps)"
puts $summary "taps [dict get $counts tap]"
puts $summary "flops_and_latches [dict get $counts flop]"
puts $summary "clock_gates [dict get $counts clock_gate]"
puts $summary "macros [dict get $counts macro]"
foreach vt {SL L R} {
  puts $summary [format "%sVT %d (%.1f%%)" $vt [dict get $counts $vt] \
    [expr {100.0 * [dict get $counts $vt] / max(1, [dict get $counts all])}]]
}
close $summary
