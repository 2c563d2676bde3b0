// Pipeline register for a link across the strip
module bus_station #(
  parameter int WIDTH = 1,
  parameter bit GATED = 1'b1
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
  logic load;

  assign reset = ~rst_n;

  // Data clock
  // A gate's enable is timed to the gate's own clock, which arrives a few hundred
  // ps ahead of the registers' clock. Where valid comes straight from a partition
  // output or a top input, the station is built with GATED = 0 and holds its data
  // by a load enable on the plain clock instead.
  if (GATED) begin : g_gated
    clock_gate u_data_gate (
      .clk         (clk),
      .enable      (in_valid),
      .reset       (reset),
      .scan_enable (scan_enable),
      .gated_clk   (data_clk)
    );

    assign load = 1'b1;
  end else begin : g_held
    assign data_clk = clk;
    assign load = in_valid | reset;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge data_clk) begin
    if (load) begin
      out_data <= in_data;
    end
  end

endmodule
