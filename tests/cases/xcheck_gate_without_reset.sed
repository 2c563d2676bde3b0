# Clock gates no longer opened by their level's reset
# expect: export3_credit u_slice0.u_read_server.response_port
s/^  assign open_gate = enable | reset;$/  assign open_gate = enable;/
