// ASAP7 ICG cell for the four-state reset check
//
// The kit's model turns an unknown enable into unknown clock edges, and
// Icarus counts every edge into X as a rising edge, so a flop behind such a
// gate can pick up a reset by chance. Here an unknown enable keeps the gate
// closed, so a flop behind it is reset only when the reset itself opens it.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic open_gate = 1'b0;

  // Latch transparent while the clock is low
  always @(CLK or ENA or SE) begin
    if (CLK === 1'b0) begin
      open_gate <= (ENA | SE) === 1'b1;
    end
  end

  assign GCLK = CLK & open_gate;

endmodule
