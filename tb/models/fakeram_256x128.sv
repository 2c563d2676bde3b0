// Behavioural model of the 256x128 single-port SRAM macro, with the kit's pin names
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] mem [256];

  // Power-up contents are unknown
  initial begin
    for (int row = 0; row < 256; row++)
      mem[row] = {$urandom, $urandom, $urandom, $urandom};
  end

  // A write replaces the row. The read port carries noise in every cycle that does not follow
  // a read, so logic that samples it then is caught.
  always_ff @(posedge clk) begin
    if (ce_in && we_in)
      mem[addr_in] <= wd_in;
    if (ce_in && !we_in)
      rd_out <= mem[addr_in];
    else
      rd_out <= {$urandom, $urandom, $urandom, $urandom};
  end

endmodule
