# Slew buffers on the global route

# The global route's parasitics can be estimated only where no incremental
# route has run on them (EST-0005, EST-0104), so the misses are found on them
# and repaired on placement parasitics, as the stage repairs hold. The new
# routes can leave other loads over the limit, so the rounds repeat until none
# is left, at most three times. Loads on long nets count from 20% under the
# limit (long_net_pins in flow/stages/slew_repair.tcl).
proc slew_rounds {} {
  set block [ord::get_db_block]
  foreach round {1 2 3} {
    estimate_parasitics -global_routing
    set loads [dict merge [slew_violators] [long_net_pins]]
    puts "Slew: round $round finds [dict size $loads] loads over the limit"
    if {![dict size $loads]} break
    set cells_before [cell_places $block]
    global_route -start_incremental
    estimate_parasitics -placement
    long_route_buffers long_route_early $loads
    buffers_onto_routes $block $cells_before
    detailed_placement
    global_route -end_incremental -allow_congestion
  }
}
