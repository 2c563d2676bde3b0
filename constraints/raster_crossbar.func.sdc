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

source [file join [file dirname [info script]] raster_crossbar.ports.sdc]

# Raster stations
# A response station's clock gate enable sees the gate's clock, which runs
# 186.7 ps ahead of the station's registers.
set_input_delay {*}$core -max 320 $station_inputs
set_input_delay {*}$core -max 350 $retire_inputs
set_output_delay {*}$core -max 180 $credit_outputs
set_output_delay {*}$core -max 150 $response_outputs
set_output_delay {*}$core -max 430 [get_ports raster_response_valid*]

# Slice links
# Our pins drive the slices' pins without a repeater over up to 240 ps of top
# wire, so the outside part also holds that wire's load on our driver and its
# slow edge at the far pin, which our own timing with 10 fF and a BUFx4 misses.
set_output_delay {*}$core -max 585 $read_outputs
set_output_delay {*}$core -max 625 $retire_outputs
set_input_delay {*}$core -max 505 [get_ports slice_read_credit*]
set_input_delay {*}$core -max 570 $response_inputs

# Core reset
set_input_delay {*}$core -max 225 [get_ports rst_n]

# Scan ports
# A chain leaves through a lockup latch that opens at the falling edge, and
# scan_enable is held by case analysis in this mode.
set_input_delay {*}$core -max 450 [get_ports scan_enable]
set_input_delay {*}$core -max 735 [get_ports scan_in*]
set_output_delay {*}$core -max 270 [get_ports scan_out*]
