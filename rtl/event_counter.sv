// Wrapping event counter, cleared by a register write
module event_counter
  import gunzburg_atr_pkg::*;
#(
  parameter int STEP_BITS = 1
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     clear,
  input  logic [STEP_BITS-1:0]     step,
  output logic [AXI_DATA_BITS-1:0] count
);

  // The step is added to a short low part, and its carry enters each high bit
  // through an AND of the count bits below it, which is ready before the carry
  // is. A plain 32-bit adder mapped to a carry chain too slow for clk.
  localparam int LOW_BITS = 4;

  logic [LOW_BITS:0]                   low_sum;
  logic [AXI_DATA_BITS-1:LOW_BITS]     ones_below;
  logic [AXI_DATA_BITS-1:0]            count_next;

  assign low_sum = {1'b0, count[LOW_BITS-1:0]} + (LOW_BITS + 1)'(step);
  assign count_next[LOW_BITS-1:0] = low_sum[LOW_BITS-1:0];

  for (genvar i = LOW_BITS; i < AXI_DATA_BITS; i++) begin : g_high
    if (i == LOW_BITS) begin : g_first
      assign ones_below[i] = 1'b1;
    end else begin : g_rest
      assign ones_below[i] = &count[i-1:LOW_BITS];
    end
    assign count_next[i] = count[i] ^ (low_sum[LOW_BITS] & ones_below[i]);
  end

  // A clear keeps the events of its own cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (clear) begin
      count <= AXI_DATA_BITS'(step);
    end else begin
      count <= count_next;
    end
  end

endmodule
