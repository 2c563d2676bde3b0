// Raster request port station
//
// The station registers an accepted request at the raster unit's pins and
// forwards it to the crossbar. It holds one credit counter per slice queue in
// the crossbar, taken when a request for that slice is accepted and given back
// by the crossbar's credit pulse. The registered ready is high only while every
// counter stays at one or more, because the slice field is not known ahead.
module request_station
  import gunzburg_atr_pkg::*;
#(
  parameter int PAYLOAD_BITS = 1,
  parameter int DEPTH = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_enable,

  // raster pins
  input  logic                    in_valid,
  input  logic [SLICE_BITS-1:0]   in_slice,
  input  logic [PAYLOAD_BITS-1:0] in_payload,
  output logic                    in_ready,

  // crossbar
  output logic                    out_valid,
  output logic [SLICE_BITS-1:0]   out_slice,
  output logic [PAYLOAD_BITS-1:0] out_payload,
  input  logic [SLICES-1:0]       credit_return
);

  localparam int CREDIT_BITS = $clog2(DEPTH + 1);

  logic                                 accept;
  logic [SLICES-1:0]                    taken;
  logic [SLICES-1:0]                    returned;
  logic [SLICES-1:0][CREDIT_BITS-1:0]   credits;
  logic [SLICES-1:0]                    exhausted;

  assign accept = in_valid & in_ready;

  // Request register
  bus_station #(
    .WIDTH (SLICE_BITS + PAYLOAD_BITS),
    .GATED (1'b0)
  ) u_request (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_enable (scan_enable),
    .in_valid    (accept),
    .in_data     ({in_slice, in_payload}),
    .out_valid   (out_valid),
    .out_data    ({out_slice, out_payload})
  );

  // Credits per slice queue
  for (genvar s = 0; s < SLICES; s++) begin : g_credit
    assign taken[s] = accept & (in_slice == SLICE_BITS'(s));

    // Only zero matters for ready, so it is found without the adder
    assign exhausted[s] = ~returned[s] & ((credits[s] == '0) | ((credits[s] == CREDIT_BITS'(1)) & taken[s]));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        returned[s] <= 1'b0;
        credits[s] <= CREDIT_BITS'(DEPTH);
      end else begin
        returned[s] <= credit_return[s];
        credits[s] <= credits[s] - CREDIT_BITS'(taken[s]) + CREDIT_BITS'(returned[s]);
      end
    end
  end

  // Ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= ~|exhausted;
    end
  end

endmodule
