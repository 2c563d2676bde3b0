# A delay on a port that the slice does not have
set_input_delay -clock core_clk 100 [get_ports export_payload*]
