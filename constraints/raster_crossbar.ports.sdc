# Raster crossbar port groups and their minimum budgets (ps), the same in both modes
# The top's shortest paths to and from these pins are the same wires and
# buffers in the functional and the shift mode, so both keep these minimums.

# Raster stations
set station_inputs [get_ports {raster_read_valid* raster_read_slice* raster_read_slot* raster_read_attr* raster_read_tag*}]
set retire_inputs [get_ports {raster_retire_valid* raster_retire_slice* raster_retire_slot*}]
set credit_outputs [get_ports {raster_read_credit* raster_retire_credit*}]
set response_outputs [get_ports {raster_response_data* raster_response_tag*}]
set_input_delay {*}$core -min 45 $station_inputs
set_input_delay {*}$core -min 40 $retire_inputs
set_output_delay {*}$core -min 10 $credit_outputs
set_output_delay {*}$core -min -10 $response_outputs
set_output_delay {*}$core -min 50 [get_ports raster_response_valid*]

# Slice links
set read_outputs [get_ports {slice_read_valid* slice_read_slot* slice_read_attr* slice_read_port* slice_read_entry*}]
set retire_outputs [get_ports {slice_retire_valid* slice_retire_slot*}]
set response_inputs [get_ports {slice_response_valid* slice_response_data* slice_response_port* slice_response_entry*}]
set_output_delay {*}$core -min 0 $read_outputs
set_output_delay {*}$core -min 0 $retire_outputs
set_input_delay {*}$core -min 5 [get_ports slice_read_credit*]
set_input_delay {*}$core -min 0 $response_inputs

# Core reset
set_input_delay {*}$core -min 85 [get_ports rst_n]

# Scan ports
set_input_delay {*}$core -min 0 [get_ports scan_enable]
# Slice 1's scan_out holds its value until 300 ps after its edge.
set_input_delay {*}$core -min 250 [get_ports scan_in*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
