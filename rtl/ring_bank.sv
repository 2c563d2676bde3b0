// One attribute bank: 256 rows of one 128-bit line
module ring_bank
  import gunzburg_atr_pkg::*;
(
  input  logic                 clk,
  input  logic                 enable,
  input  logic                 write,
  input  logic [ROW_BITS-1:0]  row,
  input  logic [DATA_BITS-1:0] write_data,
  output logic [DATA_BITS-1:0] read_data
);

  fakeram_256x128 u_ram (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (row),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
