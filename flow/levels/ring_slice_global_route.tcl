# Ring slice: its own additions to the global route stage

# Slews on long routes
# Some nets go around the SRAMs on routes far longer than their pins' spread,
# and repair_design, which estimates such a net again, leaves them: run b3's
# global route kept 24 pins over the 320 ps limit at SS, up to 655 ps. Each
# such load gets a buffer halfway along its route here, before the detailed
# route and not in the ECO stage among routed wires. Their drivers keep their
# size, since stronger read data merge cells load their shared select (b4).
source flow/stages/slew_repair.tcl
set block [ord::get_db_block]

# The global route's parasitics can be estimated only where no incremental
# route has run on them (EST-0005, EST-0104), so the misses are found on them
# and repaired on placement parasitics, as the stage repairs hold. The new
# routes can leave other loads over the limit: b5's stage ended with hold
# buffers (hold2758, a BUFx2) taking loads to 679 ps at SS after one round,
# so the rounds repeat until none is left, at most three times. Loads on
# long nets count from 20% under the limit (long_net_pins): b9's rounds left
# none over it at global route, and its detailed route then took 12 read data
# loads to 322 to 357 ps at SS.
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
