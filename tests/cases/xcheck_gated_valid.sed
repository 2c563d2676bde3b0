# A station's valid flop behind its own data gate, which reset no longer opens
# expect: s_axi_rdata
/^module bus_station/,/^endmodule/s/^  always_ff @(posedge clk) begin$/  always_ff @(posedge data_clk) begin/
s/^  assign open_gate = enable | reset;$/  assign open_gate = enable;/
