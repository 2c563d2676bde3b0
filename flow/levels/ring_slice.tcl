# Ring slice settings

# Floorplan
set start_utilization 0.52
set core_rows 428
set core_margin 2.16
set macro_halo 1.08
set routing_layers {M2 M5}

# Netlist
set remove_synthesis_buffers 1

# Scan
set scan_heads_at_pins 1

# Placement
set place_density 0.55

# Clock tree and routing
# Hold is repaired with some margin, since flat timing reads a few ps worse
# than the level alone.
set hold_margin 10
