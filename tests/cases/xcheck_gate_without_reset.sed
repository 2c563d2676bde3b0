# Clock gates no longer opened by their level's reset
# expect: u_slice0.u_read_server.response_port u_slice3.u_read_server.response_entry
s/^  assign open_gate = enable | reset;$/  assign open_gate = enable;/
