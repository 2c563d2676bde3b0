# Detailed routing on the global route's guides
source flow/stages/common.tcl
load_stage 9_global_route 1

set_routing_layers -signal [join $routing_layers -] -clock [join $routing_layers -]
level_hook detail_route
if {[info exists route_threads]} {
  set_thread_count $route_threads
}
if {![info exists route_iterations]} {
  set route_iterations 64
}
detailed_route -output_drc $build/reports/10_route_drc.rpt -droute_end_iter $route_iterations -verbose 1
global_connect

save_stage 10_detail_route
