# Raster crossbar, scan shift mode
source [file join [file dirname [info script]] partition.shift.sdc]

# Top-facing minimum budgets
# The top's shortest paths to these pins are the same wires and buffers in both
# modes, so they keep the functional mode's minimum budgets.
set_input_delay {*}$core -min 250 [get_ports scan_in*]
set_input_delay {*}$core -min 85 [get_ports rst_n]
