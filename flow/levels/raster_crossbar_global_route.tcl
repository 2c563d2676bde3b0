# Raster crossbar: repairs again on the global route's parasitics

# Setup and hold
# The placement estimate misses the long leaf wires of the clock tree, which
# on the global route clock a few chain and queue flops up to 50 ps apart.
# The ECO stage only swaps threshold voltages, so setup and hold are repaired
# once more here, before the detailed route. Few endpoints miss at this point,
# so the incremental route that every buffer waits for stays short.
global_route -start_incremental
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -allow_congestion

# Slews on long nets
# Sign-off s24 on xw found 107 loads over the 320 ps limit at SS, up to
# 396.9 ps, on 21 nets. 18 of them spread their pins over 104 to 152 um and
# are driven by the placement's buffers, whose detailed routes came out
# longer than the global route that the stage repaired on. The ECO stage
# keeps every routed wire and can only speed their drivers up, so such loads
# get their buffers here, as in the slice. The rounds come after the hold
# buffers, whose repairs and route move other nets: with the rounds first,
# the stage ended with 13 loads over the limit, up to 509.6 ps (run xx).
source flow/stages/slew_repair.tcl
source flow/stages/slew_rounds.tcl
slew_rounds
