# Ring slice, functional mode (ps, fF)
source [file join [file dirname [info script]] ring_slice.sram.sdc]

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
source [file join [file dirname [info script]] ring_slice.ports.sdc]

# Engine export
set_input_delay {*}$core -max 425 $export_inputs
set_output_delay {*}$core -max 440 $export_outputs

# Crossbar link
# The crossbar's pins drive these without a repeater over up to 240 ps of top
# wire, so the outside part also holds that wire's load on the far driver and
# its slow edge at our pin, which our own timing with a BUFx4 and 10 fF misses.
set_input_delay {*}$core -max 720 $read_inputs
set_input_delay {*}$core -max 715 $retire_inputs
set_output_delay {*}$core -max 645 [get_ports read_credit]
set_output_delay {*}$core -max 740 $response_outputs

# Register file link
# Status and events meet the first event station's clock gate enable, whose
# clock runs 81.5 ps ahead of the station's registers.
set_input_delay {*}$core -max 395 $limit_inputs
set_output_delay {*}$core -max 545 $status_outputs

# Core reset
set_input_delay {*}$core -max 110 [get_ports rst_n]

# Scan ports
# A chain leaves through a lockup latch that opens at the falling edge, and
# scan_enable is held by case analysis in this mode.
set_input_delay {*}$core -max 632 [get_ports scan_enable]
set_input_delay {*}$core -max 760 [get_ports scan_in*]
set_output_delay {*}$core -max 345 [get_ports scan_out*]
