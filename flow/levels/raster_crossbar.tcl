# Raster crossbar settings

# Floorplan
set start_utilization 0.50
set core_rows 428
set core_margin 2.16
set macro_halo 1.08
set routing_layers {M2 M5}

# Netlist
# Synthesis buffers stay: without them about a dozen nets reach 800 to 1,100
# loads, and each repair_design pass then takes over ten minutes.
set remove_synthesis_buffers 0

# Placement
# The crossbar routes its 128-bit buses on four layers (M2 to M5): at a target
# density of 0.60 its global route kept overflow after 50 iterations, so the
# cells are spread as in the slice and placement is routability driven.
set place_density 0.55
set place_routability 1

# Clock tree and routing
# Hold is repaired with some margin, since flat timing reads a few ps worse
# than the level alone.
set hold_margin 10

# The detailed route runs at ten threads, whose memory (about 22 GB plus
# 1.3 GB a thread, 32.8 GB peak at eight) leaves room for the slice's flow
# beside it.
set route_threads 10
