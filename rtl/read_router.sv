// Raster reads to the slices. Reads wait in a queue per raster port and slice, and
// each slice takes one read a cycle from its round-robin arbiter. A read leaves only
// when the slice's read queue has room (a credit counter per slice) and its port has
// a response entry picked for that slice in the pool on the slice's side, which
// travels with the read.
module read_router
  import gunzburg_atr_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  scan_enable,

  input  logic [RASTERS-1:0]                    raster_read_valid,
  input  logic [RASTERS-1:0][SLICE_BITS-1:0]    raster_read_slice,
  input  logic [RASTERS-1:0][SLOT_BITS-1:0]     raster_read_slot,
  input  logic [RASTERS-1:0][ATTR_BITS-1:0]     raster_read_attr,
  input  logic [RASTERS-1:0][TAG_BITS-1:0]      raster_read_tag,
  output logic [RASTERS-1:0][SLICES-1:0]        raster_read_credit,

  output logic [SLICES-1:0]                     slice_read_valid,
  output logic [SLICES-1:0][SLOT_BITS-1:0]      slice_read_slot,
  output logic [SLICES-1:0][ATTR_BITS-1:0]      slice_read_attr,
  output logic [SLICES-1:0][PORT_BITS-1:0]      slice_read_port,
  output logic [SLICES-1:0][ENTRY_BITS-1:0]     slice_read_entry,
  output logic [SLICES-1:0][TAG_BITS-1:0]       slice_read_tag,
  input  logic [SLICES-1:0]                     slice_read_credit,

  input  logic [RASTERS-1:0]                    release_valid,
  input  logic [RASTERS-1:0][ENTRY_BITS-1:0]    release_entry
);

  localparam int READ_BITS = SLOT_BITS + ATTR_BITS + TAG_BITS;
  localparam int CREDIT_BITS = $clog2(SLICE_READ_QUEUE_DEPTH + 1);

  // Slice credit input register
  logic [SLICES-1:0] credit_return;

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_return <= '0;
    end else begin
      credit_return <= slice_read_credit;
    end
  end

  // Slice read queue credits
  // The nonzero flag is kept in its own flop because it gates every request.
  logic [SLICES-1:0][CREDIT_BITS-1:0]  slice_credits;
  logic [SLICES-1:0]                   slice_has_credit;
  logic [SLICES-1:0]                   dispatch;

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (reset) begin
        slice_credits[s] <= CREDIT_BITS'(SLICE_READ_QUEUE_DEPTH);
        slice_has_credit[s] <= 1'b1;
      end else begin
        if (credit_return[s] != dispatch[s]) begin
          slice_credits[s] <= dispatch[s] ? slice_credits[s] - 1'b1 : slice_credits[s] + 1'b1;
        end
        slice_has_credit[s] <= credit_return[s] | (slice_credits[s] > CREDIT_BITS'(1)) | (slice_has_credit[s] & ~dispatch[s]);
      end
    end
  end

  // Response entries picked per port and slice
  // A port's entries are split into one pool per crossbar edge, and a slice takes
  // its entries from the pool on its own side, so every entry is written by two
  // slices at most. The entry sent with a read is the pool's base plus its index.
  localparam int POOL_ENTRIES = RESPONSE_ENTRIES / RESPONSE_POOLS;
  localparam int POOL_SLICES = SLICES / RESPONSE_POOLS;
  localparam int POOL_INDEX_BITS = $clog2(POOL_ENTRIES);

  logic [SLICES-1:0][RASTERS-1:0]                  grant;
  logic [RASTERS-1:0][SLICES-1:0][ENTRY_BITS-1:0]  pick_entry;
  logic [RASTERS-1:0][SLICES-1:0]                  eligible;

  for (genvar r = 0; r < RASTERS; r++) begin : g_port
    for (genvar p = 0; p < RESPONSE_POOLS; p++) begin : g_pool
      logic [POOL_SLICES-1:0]                       take;
      logic [POOL_SLICES-1:0]                       pool_pick_valid;
      logic [POOL_SLICES-1:0][POOL_INDEX_BITS-1:0]  pool_pick_entry;
      logic                                         pool_release;

      for (genvar i = 0; i < POOL_SLICES; i++) begin : g_slice
        localparam int SLICE = p * POOL_SLICES + i;

        assign take[i] = grant[SLICE][r];
        assign pick_entry[r][SLICE] = ENTRY_BITS'(p * POOL_ENTRIES) | ENTRY_BITS'(pool_pick_entry[i]);
        assign eligible[r][SLICE] = pool_pick_valid[i] & slice_has_credit[SLICE];
      end

      assign pool_release = release_valid[r] & ((release_entry[r] >> POOL_INDEX_BITS) == ENTRY_BITS'(p));

      entry_allocator #(
        .ENTRIES (POOL_ENTRIES),
        .USERS   (POOL_SLICES)
      ) u_allocator (
        .clk           (clk),
        .reset         (reset),
        .take          (take),
        .pick_valid    (pool_pick_valid),
        .pick_entry    (pool_pick_entry),
        .release_valid (pool_release),
        .release_entry (release_entry[r][POOL_INDEX_BITS-1:0])
      );
    end
  end

  // Queues and slice arbitration
  logic [RASTERS-1:0][READ_BITS-1:0]  request;
  logic [SLICES-1:0][READ_BITS-1:0]   dispatch_data;

  for (genvar r = 0; r < RASTERS; r++) begin : g_request
    assign request[r] = {raster_read_slot[r], raster_read_attr[r], raster_read_tag[r]};
  end

  queue_switch #(
    .WIDTH (READ_BITS),
    .DEPTH (READ_QUEUE_DEPTH)
  ) u_switch (
    .clk           (clk),
    .reset         (reset),
    .scan_enable   (scan_enable),
    .in_valid      (raster_read_valid),
    .in_slice      (raster_read_slice),
    .in_data       (request),
    .credit        (raster_read_credit),
    .eligible      (eligible),
    .grant         (grant),
    .dispatch      (dispatch),
    .dispatch_data (dispatch_data),
    .out_valid     (slice_read_valid)
  );

  // Output registers
  for (genvar s = 0; s < SLICES; s++) begin : g_output
    logic [RASTERS-1:0][ENTRY_BITS-1:0]  picks;
    logic [PORT_BITS-1:0]                port;
    logic [ENTRY_BITS-1:0]               entry;

    for (genvar r = 0; r < RASTERS; r++) begin : g_pick
      assign picks[r] = pick_entry[r][s];
    end

    always_comb begin
      port = '0;
      entry = '0;
      for (int r = 0; r < RASTERS; r++) begin
        port = port | (PORT_BITS'(r) & {PORT_BITS{grant[s][r]}});
        entry = entry | (picks[r] & {ENTRY_BITS{grant[s][r]}});
      end
    end

    gated_register #(
      .WIDTH (READ_BITS + PORT_BITS + ENTRY_BITS)
    ) u_read (
      .clk         (clk),
      .reset       (reset),
      .scan_enable (scan_enable),
      .enable      (dispatch[s]),
      .d           ({dispatch_data[s], port, entry}),
      .q           ({slice_read_slot[s], slice_read_attr[s], slice_read_tag[s], slice_read_port[s], slice_read_entry[s]})
    );
  end

  // Checks wait for a reset longer than the reset pipeline, because the leaf
  // first carries the pipeline's random power-up contents. Only the checks read
  // the count, so synthesis removes it.
  int reset_cycles = 0;

  always_ff @(posedge clk) begin
    if (reset_cycles <= RESET_STAGES) begin
      reset_cycles <= reset ? reset_cycles + 1 : 0;
    end
  end

  // The slice returns a credit only for a read it took
  always_ff @(posedge clk) begin
    if (!reset && reset_cycles > RESET_STAGES) begin
      for (int s = 0; s < SLICES; s++) begin
        assert (!(credit_return[s] && !dispatch[s] && slice_credits[s] == CREDIT_BITS'(SLICE_READ_QUEUE_DEPTH)));
        assert (slice_has_credit[s] == (slice_credits[s] != '0));
      end
    end
  end

endmodule
