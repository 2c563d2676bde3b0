# Partition, scan shift mode (ps, fF)

# core_clk
create_clock -name core_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Scan enable
# Held high while the chains shift.
set_case_analysis 1 [get_ports scan_enable]

source [file join [file dirname [info script]] environment.sdc]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Every port, 6 ns of the shift cycle outside
# The top keeps half the cycle outside its own ports, and its wire and buffers
# to a partition pin take up to 0.56 ns more (flat run f3), so a partition
# pin keeps 6 ns outside and 4 ns inside. A chain leaves through a lockup latch
# that opens at the falling edge (5 ns), so scan_out keeps 500 ps of the
# second half for the latch and its pin.
set_input_delay {*}$core -max 6000 [all_inputs -no_clocks]
set_input_delay {*}$core -min 0 [all_inputs -no_clocks]
set_output_delay {*}$core -max 6000 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
set_output_delay {*}$core -max 4500 [get_ports scan_out*]
