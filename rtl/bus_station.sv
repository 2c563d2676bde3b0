// Pipeline register for a link across the strip
module bus_station #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_enable,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  logic reset;
  logic data_clk;

  assign reset = ~rst_n;

  // Data clock
  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (in_valid),
    .reset       (reset),
    .scan_enable (scan_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge data_clk) begin
    out_data <= in_data;
  end

endmodule
