# Timing figures of a stage: setup at the slow corner, hold at both
proc report_timing_stage {stage} {
  set reports $::build/reports
  report_checks -path_delay max -group_path_count 10 -digits 1 -scenes slow \
    -format full_clock_expanded -fields {slew cap fanout} > $reports/${stage}_setup.rpt
  report_checks -path_delay min -group_path_count 10 -digits 1 -scenes fast \
    -format full_clock_expanded > $reports/${stage}_hold.rpt
  report_checks -path_delay min -group_path_count 5 -digits 1 -scenes slow > $reports/${stage}_hold_slow.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt

  set summary [open $reports/${stage}_summary.txt w]
  puts $summary "level $::level"
  puts $summary [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
  puts $summary [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
  puts $summary [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
  puts $summary [format "hold_tns_ps %.1f" [sta::total_negative_slack -min]]
  puts $summary [format "setup_violators %d" [sta::endpoint_violation_count max]]
  puts $summary [format "hold_violators %d" [sta::endpoint_violation_count min]]
  close $summary
}
