# Ring slice port groups and their minimum budgets (ps), the same in both modes
# The top's shortest paths to and from these pins are the same wires and
# buffers in the functional and the shift mode, so both keep these minimums.

# Engine export
set export_inputs [get_ports {export_alloc_valid export_alloc_lines* export_valid export_data* export_vertex* export_attr* export_count*}]
set export_outputs [get_ports {export_ready export_credit export_credit_wave*}]
set_input_delay {*}$core -min 10 $export_inputs
set_output_delay {*}$core -min 20 $export_outputs

# Crossbar link
set read_inputs [get_ports {read_valid read_slot* read_attr* read_port* read_entry*}]
set retire_inputs [get_ports {retire_valid retire_slot*}]
set response_outputs [get_ports {response_valid response_data* response_port* response_entry*}]
set_input_delay {*}$core -min 0 $read_inputs
set_input_delay {*}$core -min 5 $retire_inputs
set_output_delay {*}$core -min 0 [get_ports read_credit]
set_output_delay {*}$core -min 0 $response_outputs

# Register file link
set limit_inputs [get_ports {limit_waves* limit_lines*}]
set status_outputs [get_ports {status_* event_*}]
set_input_delay {*}$core -min 30 $limit_inputs
set_output_delay {*}$core -min -5 $status_outputs

# Core reset
set_input_delay {*}$core -min 30 [get_ports rst_n]

# Scan ports
set_input_delay {*}$core -min 0 [get_ports scan_enable]
set_input_delay {*}$core -min 20 [get_ports scan_in*]
# The chain's last lockup latch opens at the falling edge, so scan_out changes
# no earlier than 300 ps after the mean arrival. The crossbar's scan_in minimum
# counts on it.
set_output_delay {*}$core -min -300 [get_ports scan_out*]
