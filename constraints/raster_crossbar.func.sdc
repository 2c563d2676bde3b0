# Raster crossbar, functional mode (ps, fF)

# core_clk
create_clock -name core_clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Scan enable
# Held low in the functional mode, the chains are timed in the shift mode.
set_case_analysis 0 [get_ports scan_enable]

source [file join [file dirname [info script]] environment.sdc]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Raster stations and slices
# Every port meets a register at the far end of a whole cycle of top wiring
# (a raster station in the south band, or a slice): 882 ps after uncertainty.
# The far end keeps 250 for its clock to output or setup and its route to the
# pin, and the top's repeated wire takes at most 200: the farthest partner in
# the placed top is about 170 um away (raster 0's station, slice 0's and
# slice 3's link edges). Outside the crossbar: 250 + 200 = 450, which leaves
# 432 inside, where a clock gate's enable sees the gate's early clock.
set link_inputs [get_ports -filter "direction == input" {raster_* slice_* rst_n scan_enable}]
set link_outputs [get_ports -filter "direction == output" {raster_* slice_*}]
set_input_delay {*}$core -max 450 $link_inputs
set_input_delay {*}$core -min 0 $link_inputs
set_output_delay {*}$core -max 450 $link_outputs
set_output_delay {*}$core -min 0 $link_outputs

# Scan ports
# A chain leaves through a lockup latch at its scan_out pin, which opens at the
# falling edge (454 ps), so a boundary between two levels has 882 - 454 = 428 ps
# for the latch and its pin (137), the top's wire (158) and the next level's
# route from scan_in to its first flop (133). Outside: 882 - 454 - 137 = 290
# for scan_out, 882 - 133 = 750 for scan_in.
set_input_delay {*}$core -max 750 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 290 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
