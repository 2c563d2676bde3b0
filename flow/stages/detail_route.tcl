# Detailed routing on the global route's guides
source flow/stages/common.tcl

# Saved route of a long run
# With route_chunk_passes set, the route is saved after every chunk of passes,
# and a later run of this stage on the same global route goes on from the last
# save. The router cannot start at a given pass, so a resumed route begins at
# its own first pass again, which rips up and routes every net once more on
# top of the saved wires (slice, 26 violations before and 69 after).
set checkpoint 10_detail_route_checkpoint
set checkpoint_notes $build/$checkpoint.txt
set channel [open $build/9_global_route.stamp]
set guides [string trim [read $channel]]
close $channel

set passes_done 0
if {[file exists $build/$checkpoint.odb] && [file exists $checkpoint_notes]} {
  set channel [open $checkpoint_notes]
  set notes [read $channel]
  close $channel
  if {[lindex $notes 0] eq $guides} {
    set passes_done [lindex $notes 1]
  }
}
if {$passes_done > 0} {
  puts "Route: goes on from $checkpoint after $passes_done passes ([lindex $notes 2] violations)"
  load_stage $checkpoint 1
} else {
  file delete -force $build/$checkpoint.odb $checkpoint_notes
  load_stage 9_global_route 1
}

set_routing_layers -signal [join $routing_layers -] -clock [join $routing_layers -]
level_hook detail_route
if {[info exists route_threads]} {
  set_thread_count $route_threads
}
if {![info exists route_iterations]} {
  set route_iterations 64
}
if {![info exists route_chunk_passes]} {
  set route_chunk_passes $route_iterations
}

# The router counts -droute_end_iter from zero, so a bound of N runs N + 1
# passes
while 1 {
  set passes [expr {min($route_chunk_passes, $route_iterations - $passes_done)}]
  set start [clock seconds]
  detailed_route -output_drc $build/reports/10_route_drc.rpt -droute_end_iter [expr {$passes - 1}] -verbose 1
  incr passes_done $passes
  set violations [drt::detailed_route_num_drvs]
  puts "Route: $violations violations after $passes_done passes, the last $passes in [expr {[clock seconds] - $start}] s"
  if {$violations == 0 || $passes_done >= $route_iterations} {
    break
  }
  write_db $build/$checkpoint.part.odb
  file rename -force $build/$checkpoint.part.odb $build/$checkpoint.odb
  set channel [open $checkpoint_notes w]
  puts $channel [list $guides $passes_done $violations]
  close $channel
}
global_connect

save_stage 10_detail_route
file delete -force $build/$checkpoint.odb $checkpoint_notes
