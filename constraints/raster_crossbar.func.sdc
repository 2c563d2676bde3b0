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
# (a raster station in the south band, or a slice): 882 ps after uncertainty,
# of which the top's repeated wire (up to 200 um) takes 382 and each end keeps
# 250 for its clock to output or setup and its route to the pin.
# Outside the crossbar: 250 + 382 = 632.
set link_inputs [all_inputs -no_clocks]
set link_outputs [get_ports -filter "direction == output" {raster_* slice_*}]
set_input_delay {*}$core -max 632 $link_inputs
set_input_delay {*}$core -min 0 $link_inputs
set_output_delay {*}$core -max 632 $link_outputs
set_output_delay {*}$core -min 0 $link_outputs

# Scan outputs
# A chain leaves through a lockup latch at its scan_out pin, which opens at the
# falling edge (454 ps). The next level's first flop takes the rest of the
# cycle: 882 - 454 - 100 for the latch and its pin = 328, taken as 320 outside.
# Scan inputs come from the previous level's latch after 454 + 100 + the top
# wire, which the 632 above covers.
set_output_delay {*}$core -max 320 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
