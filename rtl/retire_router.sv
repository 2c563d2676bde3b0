// Raster retirements to the owning slices, through a queue per raster port and
// slice and a round-robin arbiter per slice. Every slice takes one retirement a
// cycle without backpressure, and each queue returns a credit to its port station
// for every retirement that leaves it.
module retire_router
  import gunzburg_atr_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset,
  input  logic                                scan_enable,

  input  logic [RASTERS-1:0]                  raster_retire_valid,
  input  logic [RASTERS-1:0][SLICE_BITS-1:0]  raster_retire_slice,
  input  logic [RASTERS-1:0][SLOT_BITS-1:0]   raster_retire_slot0,
  input  logic [RASTERS-1:0][SLOT_BITS-1:0]   raster_retire_slot1,
  input  logic [RASTERS-1:0][SLOT_BITS-1:0]   raster_retire_slot2,
  output logic [RASTERS-1:0][SLICES-1:0]      raster_retire_credit,

  output logic [SLICES-1:0]                   slice_retire_valid,
  output logic [SLICES-1:0][SLOT_BITS-1:0]    slice_retire_slot0,
  output logic [SLICES-1:0][SLOT_BITS-1:0]    slice_retire_slot1,
  output logic [SLICES-1:0][SLOT_BITS-1:0]    slice_retire_slot2
);

  localparam int RETIRE_BITS = 3 * SLOT_BITS;

  // Queues and slice arbitration
  logic [RASTERS-1:0][RETIRE_BITS-1:0]  request;
  logic [SLICES-1:0]                    dispatch;
  logic [SLICES-1:0][RETIRE_BITS-1:0]   dispatch_data;

  for (genvar r = 0; r < RASTERS; r++) begin : g_request
    assign request[r] = {raster_retire_slot0[r], raster_retire_slot1[r], raster_retire_slot2[r]};
  end

  queue_switch #(
    .WIDTH (RETIRE_BITS),
    .DEPTH (RETIRE_QUEUE_DEPTH)
  ) u_switch (
    .clk           (clk),
    .reset         (reset),
    .scan_enable   (scan_enable),
    .in_valid      (raster_retire_valid),
    .in_slice      (raster_retire_slice),
    .in_data       (request),
    .credit        (raster_retire_credit),
    .eligible      ('1),
    .grant         (),
    .dispatch      (dispatch),
    .dispatch_data (dispatch_data),
    .out_valid     (slice_retire_valid)
  );

  // Output registers
  for (genvar s = 0; s < SLICES; s++) begin : g_output
    gated_register #(
      .WIDTH (RETIRE_BITS)
    ) u_retire (
      .clk         (clk),
      .reset       (reset),
      .scan_enable (scan_enable),
      .enable      (dispatch[s]),
      .d           (dispatch_data[s]),
      .q           ({slice_retire_slot0[s], slice_retire_slot1[s], slice_retire_slot2[s]})
    );
  end

endmodule
