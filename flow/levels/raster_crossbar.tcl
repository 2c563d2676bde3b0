# Raster crossbar settings

# Floorplan
set start_utilization 0.50
set core_rows 428
set core_margin 2.16
set macro_halo 1.08
set routing_layers {M1 M5}

# Placement
set place_density 0.60
