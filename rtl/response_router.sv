// Slice responses back to the raster ports, through one response buffer per port
module response_router
  import gunzburg_atr_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  scan_enable,

  input  logic [SLICES-1:0]                     reserve_valid,
  input  logic [SLICES-1:0][PORT_BITS-1:0]      reserve_port,
  input  logic [SLICES-1:0][ENTRY_BITS-1:0]     reserve_entry,
  input  logic [SLICES-1:0][TAG_BITS-1:0]       reserve_tag,

  input  logic [SLICES-1:0]                     slice_response_valid,
  input  logic [SLICES-1:0][DATA_BITS-1:0]      slice_response_data,
  input  logic [SLICES-1:0][PORT_BITS-1:0]      slice_response_port,
  input  logic [SLICES-1:0][ENTRY_BITS-1:0]     slice_response_entry,

  output logic [RASTERS-1:0]                    raster_response_valid,
  output logic [RASTERS-1:0][DATA_BITS-1:0]     raster_response_data,
  output logic [RASTERS-1:0][TAG_BITS-1:0]      raster_response_tag,

  output logic [RASTERS-1:0]                    release_valid,
  output logic [RASTERS-1:0][ENTRY_BITS-1:0]    release_entry
);

  localparam int POOL_ENTRIES = RESPONSE_ENTRIES / RESPONSE_POOLS;
  localparam int POOL_INDEX_BITS = $clog2(POOL_ENTRIES);

  // Input registers
  // The port field is decoded into one valid per port ahead of the register, one
  // gate on the input path, so the bypass select of every port starts at a flop.
  logic [SLICES-1:0][RASTERS-1:0]      arrival_valid;
  logic [SLICES-1:0][ENTRY_BITS-1:0]   arrival_entry;
  logic [SLICES-1:0][DATA_BITS-1:0]    arrival_data;
  logic [SLICES-1:0][POOL_ENTRIES-1:0] arrival_slot;

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      for (int r = 0; r < RASTERS; r++) begin
        if (reset) begin
          arrival_valid[s][r] <= 1'b0;
        end else begin
          arrival_valid[s][r] <= slice_response_valid[s] & (slice_response_port[s] == PORT_BITS'(r));
        end
      end
    end
  end

  // The entry's place in its pool is decoded ahead of the register as well. Each
  // entry's clock gate enable is then one gate after a flop, because a gate takes
  // its enable on its own early clock.
  for (genvar s = 0; s < SLICES; s++) begin : g_input
    logic [POOL_ENTRIES-1:0] slot;

    for (genvar i = 0; i < POOL_ENTRIES; i++) begin : g_slot
      assign slot[i] = slice_response_entry[s][POOL_INDEX_BITS-1:0] == POOL_INDEX_BITS'(i);
    end

    gated_register #(
      .WIDTH (POOL_ENTRIES + ENTRY_BITS + DATA_BITS)
    ) u_arrival (
      .clk         (clk),
      .reset       (reset),
      .scan_enable (scan_enable),
      .enable      (slice_response_valid[s]),
      .d           ({slot, slice_response_entry[s], slice_response_data[s]}),
      .q           ({arrival_slot[s], arrival_entry[s], arrival_data[s]})
    );
  end

  // One buffer per port
  for (genvar r = 0; r < RASTERS; r++) begin : g_port
    logic [SLICES-1:0] port_reserve;
    logic [SLICES-1:0] port_arrival;

    for (genvar s = 0; s < SLICES; s++) begin : g_slice
      assign port_reserve[s] = reserve_valid[s] & (reserve_port[s] == PORT_BITS'(r));
      assign port_arrival[s] = arrival_valid[s][r];
    end

    response_buffer u_buffer (
      .clk            (clk),
      .reset          (reset),
      .scan_enable    (scan_enable),
      .reserve_valid  (port_reserve),
      .reserve_entry  (reserve_entry),
      .reserve_tag    (reserve_tag),
      .arrival_valid  (port_arrival),
      .arrival_entry  (arrival_entry),
      .arrival_slot   (arrival_slot),
      .arrival_data   (arrival_data),
      .response_valid (raster_response_valid[r]),
      .response_data  (raster_response_data[r]),
      .response_tag   (raster_response_tag[r]),
      .release_valid  (release_valid[r]),
      .release_entry  (release_entry[r])
    );
  end

endmodule
