# Gunzburg-ATR top: repair margins of its ECO

# The clock trees were balanced on global routes, so on the extracted wires
# the crossing and partition paths are repaired here, setup first. Slew and
# capacitance go to 10% inside their limits, setup to 5 ps, and hold to the
# level's margin.
set eco_slew_margin 10
set eco_cap_margin 10
set eco_setup_margin 5
set eco_unheld_ports {scan_enable}

# Removing a buffer joins two nets, and on the top's routed database the
# global router's incremental update then stopped the stage at the first such
# move (GRT-0703, no route segment at the pin) in run t10.
set eco_setup_options {-skip_buffer_removal}
