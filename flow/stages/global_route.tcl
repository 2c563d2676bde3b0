# Global routing, then electrical and timing repair on its parasitics
set ::two_corners 1
source flow/stages/common.tcl
# The constraints wait for the global route, whose parasitics time the
# tree's wires when the ports' reference register is picked.
load_stage 8_cts 1 {}
set_dont_use $::env(FLOW_PLACE_DONT_USE)

set layers [join $routing_layers -]
set clock_layers $layers
if {[info exists clock_routing_layers]} {
  set clock_layers [join $clock_routing_layers -]
}
set_routing_layers -signal $layers -clock $clock_layers
set_layer_adjustments
level_hook route_setup

# A route that keeps overflow after its iterations is saved with its
# congestion report rather than stopped, so that the first pass can go on;
# the overflow stands in the stage's summary and the run records.
pin_access
global_route -congestion_iterations 50 -verbose -allow_congestion \
  -congestion_report_file $build/reports/9_congestion.rpt
read_stage_constraints {estimate_parasitics -global_routing}

# Congestion map of each layer, for the run records
set block [ord::get_db_block]
set width [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron])}]
gui::set_heatmap Routing ShowLegend 1
set tech [ord::get_db_tech]
set lowest [[$tech findLayer [lindex $routing_layers 0]] getRoutingLevel]
set highest [[$tech findLayer [lindex $routing_layers 1]] getRoutingLevel]
foreach layer [lmap layer [$tech getLayers] {
    set routing_level [$layer getRoutingLevel]
    expr {$routing_level >= $lowest && $routing_level <= $highest ? [$layer getName] : [continue]}
  }] {
  gui::set_heatmap Routing Layer $layer
  gui::set_heatmap Routing rebuild
  save_image -resolution [expr {$width / 600}] \
    -display_option [list {Heat Maps/Routing Congestion} true] \
    {*}[concat {*}[lmap nets {Signal Clock Power Ground} {list -display_option [list Nets/$nets false]}]] \
    $build/reports/9_congestion_$layer.png
}

# Repairs, each followed by an incremental route of what moved
# An incremental route keeps the overflow that the repairs' buffers bring
# (without -allow_congestion the crossbar's first one stopped the stage with
# GRT-0116). It writes no congestion report, so that overflow is not measured
# here: the detailed route's violations show it.
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion

# Hold is repaired on placement parasitics: on the global route's, every
# inserted buffer waits for an incremental route, and the slice's 390 hold
# endpoints had not finished in 20 minutes. The incremental route starts
# first, so that it knows the hold buffers' nets when they move.
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100
global_route -start_incremental
estimate_parasitics -placement
if {!([info exists hold_after_route] && $hold_after_route)} {
  repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
global_route -end_incremental -allow_congestion
level_hook global_route
global_connect

save_stage 9_global_route

estimate_parasitics -global_routing
source flow/stages/report_timing.tcl
report_timing_stage 9_global_route
