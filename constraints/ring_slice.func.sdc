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

# Engine export
# The export pins sit right under the top's north pins. The top keeps 40 ps
# for its port buffer and about 6 um of wire, on top of its own 360 ps in
# and 400 ps out.
set export_inputs [get_ports {export_alloc_valid export_alloc_lines* export_valid export_data* export_vertex* export_attr* export_count*}]
set export_outputs [get_ports {export_ready export_credit export_credit_wave*}]
set_input_delay {*}$core -max 400 $export_inputs
set_input_delay {*}$core -min 0 $export_inputs
set_output_delay {*}$core -max 440 $export_outputs
set_output_delay {*}$core -min 0 $export_outputs

# Crossbar and register file link
# A whole cycle of top wiring runs between a crossbar or station register and
# the slice register: 882 ps after uncertainty, of which the top's repeated
# M6/M7 wire (up to 200 um) takes 382 and each end keeps 250 for its clock to
# output or setup and its route to the pin. Outside the slice: 250 + 382 = 632.
set link_inputs [get_ports {rst_n read_valid read_slot* read_attr* read_port* read_entry* retire_* limit_*}]
set link_outputs [get_ports {read_credit response_* status_* event_*}]
set_input_delay {*}$core -max 632 $link_inputs
set_input_delay {*}$core -min 0 $link_inputs
set_output_delay {*}$core -max 632 $link_outputs
set_output_delay {*}$core -min 0 $link_outputs

# Scan ports
# A chain leaves through a lockup latch at its scan_out pin, which opens at the
# falling edge (454 ps), so a boundary between two levels has 882 - 454 = 428 ps
# for the latch and its pin (137), the top's wire (158) and the next level's
# route from scan_in to its first flop (133). Outside: 882 - 454 - 137 = 290
# for scan_out, 882 - 133 = 750 for scan_in.
set_input_delay {*}$core -max 632 [get_ports scan_enable]
set_input_delay {*}$core -min 0 [get_ports scan_enable]
set_input_delay {*}$core -max 750 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 290 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
