# Bus stations' valid flop without a reset, so it holds its power-up value through reset
# expect: raster0_response_valid
/^module bus_station/,/^endmodule/s/^      out_valid <= 1'b0;$//
