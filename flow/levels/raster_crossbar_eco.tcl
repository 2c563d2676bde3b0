# Raster crossbar: repair margins and routing of its ECO

# Slew and capacitance are repaired to 10% inside their limits, setup to
# 5 ps, and hold to the level's margin.
set eco_slew_margin 10
set eco_cap_margin 10
set eco_setup_margin 5

# Routing
# The block's full route took five hours to four passes, so the ECO keeps
# every wire that neither its edits nor the routed database's violations
# touch, and the router's passes then work on what is left.
set eco_keep_wires 1
set eco_route_iterations 20
