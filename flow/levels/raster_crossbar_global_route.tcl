# Raster crossbar: repairs again on the global route's parasitics

# The placement estimate misses the long leaf wires of the clock tree, which
# on the global route clock a few chain and queue flops up to 50 ps apart.
# The crossbar has no ECO stage, since a route after an ECO takes every net
# again and costs as long as the first, so setup and hold are repaired once
# more here, before the detailed route. Few endpoints miss at this point, so
# the incremental route that every buffer waits for stays short.
global_route -start_incremental
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -allow_congestion
