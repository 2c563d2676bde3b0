# Gunzburg-ATR top: its own additions to the global route stage

# Scan enable
# The constraints hold scan_enable at 0, and repair_design passes over a net
# that carries a constant. So the port's net and the upper levels of the tree
# that scan stitching built were never buffered, and the clock gates' SE pins
# on that net reached 3.46 ns of slew at SS after routing (at most 0.32). They
# are repaired here with the case analysis lifted for the repair alone.
global_route -start_incremental
unset_case_analysis [get_ports scan_enable]
estimate_parasitics -global_routing
repair_design
detailed_placement
global_route -end_incremental -allow_congestion
set_case_analysis 0 [get_ports scan_enable]
