# Request stations' credit counters without a reset
# expect: raster0_read_ready
/^module request_station/,/^endmodule/s/^        credits\[s\] <= CREDIT_BITS'(DEPTH);$//
