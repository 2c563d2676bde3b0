// Per-pair queues between the raster ports and the slices, with a round-robin
// arbiter per slice. Every raster port has one queue per slice, so a port blocked
// on one slice does not hold up its requests to the others. Each cycle every slice
// takes the head of one eligible queue, and an empty queue offers the input
// register directly, so an uncontended request spends a single cycle here. Each
// request that leaves a queue returns a credit to its port.
module queue_switch
  import gunzburg_atr_pkg::*;
#(
  parameter int WIDTH = 16,
  parameter int DEPTH = 8
) (
  input  logic                                clk,
  input  logic                                reset,
  input  logic                                scan_enable,
  input  logic [RASTERS-1:0]                  in_valid,
  input  logic [RASTERS-1:0][SLICE_BITS-1:0]  in_slice,
  input  logic [RASTERS-1:0][WIDTH-1:0]       in_data,
  output logic [RASTERS-1:0][SLICES-1:0]      credit,
  input  logic [RASTERS-1:0][SLICES-1:0]      eligible,
  output logic [SLICES-1:0][RASTERS-1:0]      grant,
  output logic [SLICES-1:0]                   dispatch,
  output logic [SLICES-1:0][WIDTH-1:0]        dispatch_data,
  output logic [SLICES-1:0]                   out_valid
);

  // Input registers
  // The slice field is decoded into one valid per queue ahead of the register.
  // That costs one gate on the input path and keeps the decode off the arbiters,
  // which then start at flops.
  logic [RASTERS-1:0][SLICES-1:0]  push;
  logic [RASTERS-1:0][WIDTH-1:0]   push_data;

  always_ff @(posedge clk) begin
    for (int r = 0; r < RASTERS; r++) begin
      for (int s = 0; s < SLICES; s++) begin
        if (reset) begin
          push[r][s] <= 1'b0;
        end else begin
          push[r][s] <= in_valid[r] & (in_slice[r] == SLICE_BITS'(s));
        end
      end
    end
  end

  for (genvar r = 0; r < RASTERS; r++) begin : g_input
    gated_register #(
      .WIDTH (WIDTH)
    ) u_request (
      .clk         (clk),
      .reset       (reset),
      .scan_enable (scan_enable),
      .enable      (in_valid[r]),
      .d           (in_data[r]),
      .q           (push_data[r])
    );
  end

  logic [RASTERS-1:0][SLICES-1:0]             head_valid;
  logic [RASTERS-1:0][SLICES-1:0][WIDTH-1:0]  head_data;
  logic [SLICES-1:0][RASTERS-1:0]             request;

  // Queues
  for (genvar r = 0; r < RASTERS; r++) begin : g_port
    for (genvar s = 0; s < SLICES; s++) begin : g_slice
      bypass_queue #(
        .WIDTH (WIDTH),
        .DEPTH (DEPTH)
      ) u_queue (
        .clk         (clk),
        .reset       (reset),
        .scan_enable (scan_enable),
        .push        (push[r][s]),
        .push_data   (push_data[r]),
        .pop         (grant[s][r]),
        .head_valid  (head_valid[r][s]),
        .head_data   (head_data[r][s])
      );

      assign request[s][r] = head_valid[r][s] & eligible[r][s];
    end
  end

  // Slice arbiters
  for (genvar s = 0; s < SLICES; s++) begin : g_arbiter
    round_robin_arbiter #(
      .WIDTH (RASTERS)
    ) u_arbiter (
      .clk     (clk),
      .reset   (reset),
      .request (request[s]),
      .grant   (grant[s])
    );

    assign dispatch[s] = |request[s];
  end

  // Winning heads
  for (genvar s = 0; s < SLICES; s++) begin : g_winner
    logic [RASTERS-1:0][WIDTH-1:0]  heads;
    logic [WIDTH-1:0]               winner;

    for (genvar r = 0; r < RASTERS; r++) begin : g_head
      assign heads[r] = head_data[r][s];
    end

    always_comb begin
      winner = '0;
      for (int r = 0; r < RASTERS; r++) begin
        winner = winner | (heads[r] & {WIDTH{grant[s][r]}});
      end
    end

    assign dispatch_data[s] = winner;
  end

  // Valid and credit registers
  logic [RASTERS-1:0][SLICES-1:0] popped;

  for (genvar r = 0; r < RASTERS; r++) begin : g_credit
    for (genvar s = 0; s < SLICES; s++) begin : g_slice
      assign popped[r][s] = grant[s][r];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      credit <= '0;
      out_valid <= '0;
    end else begin
      credit <= popped;
      out_valid <= dispatch;
    end
  end

endmodule
