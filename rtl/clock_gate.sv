// Integrated clock gate for register banks
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic scan_enable,
  output logic gated_clk
);

  // Reset opens the gate so that reset reaches every flop behind it
  logic open_gate;
  assign open_gate = enable | reset;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (open_gate),
    .SE   (scan_enable),
    .GCLK (gated_clk)
  );

endmodule
