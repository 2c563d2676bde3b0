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

# Every legalization leaves a free site east of each cell, to give the
# router room at the pins: the violations that run d5's detailed route left
# were end-of-line and spacing faults on M2 to M4 beside abutting cells' pins.
set place_padding 1

# Clock tree and routing
# Hold is repaired with some margin, since flat timing reads a few ps worse
# than the level alone.
set hold_margin 10

# The detailed route takes about two hours a pass at four threads; eight
# halve that and stay within the machine's memory (28 GB peak at four). The
# router counts its first pass as iteration 0, so it stops after the first
# pass and three optimization iterations (5 hours at eight threads, 4,399
# violations left), and the routed database goes on to finish and sign-off
# with its violations listed.
set route_threads 8
set route_iterations 3
