// Core-domain registers of one slice: occupancy, sticky status and counters
module slice_monitor
  import gunzburg_atr_pkg::*;
#(
  parameter int COUNTERS = 7
) (
  input  logic                       clk,
  input  logic                       rst_n,

  // events and occupancy from the slice's link
  input  logic                       event_valid,
  input  logic                       event_line_write,
  input  logic                       event_line_read,
  input  logic                       event_retire,
  input  logic [WAVE_COUNT_BITS-1:0] event_waves_released,
  input  logic [1:0]                 event_retire_errors,
  input  logic                       event_read_error,
  input  logic [1:0]                 event_export_error,
  input  logic [WAVE_COUNT_BITS-1:0] status_waves_used,
  input  logic [LINE_COUNT_BITS-1:0] status_lines_used,

  // register writes
  input  logic [LINE_COUNT_BITS-1:0] watermark,
  input  logic [COUNTERS-1:0]        counter_clear,
  input  logic [3:0]                 status_clear,

  // register values
  output logic [WAVE_COUNT_BITS-1:0] waves_used,
  output logic [LINE_COUNT_BITS-1:0] lines_used,
  output logic [3:0]                 status,
  output logic [COUNTERS-1:0][AXI_DATA_BITS-1:0] counters
);

  logic [3:0] status_set;

  // Occupancy
  // Taken only with a valid link word, so that no stale station data shows
  // after a core reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waves_used <= '0;
      lines_used <= '0;
    end else if (event_valid) begin
      waves_used <= status_waves_used;
      lines_used <= status_lines_used;
    end
  end

  // Sticky status, a set wins over a clear
  assign status_set[0] = lines_used >= watermark;
  assign status_set[1] = event_valid & (event_retire_errors != '0);
  assign status_set[2] = event_valid & event_read_error;
  assign status_set[3] = event_valid & (event_export_error != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= '0;
    end else begin
      status <= (status & ~status_clear) | status_set;
    end
  end

  // Counters, in register order
  localparam int STEP_BITS = WAVE_COUNT_BITS;

  logic [COUNTERS-1:0][STEP_BITS-1:0] events;

  assign events[0] = STEP_BITS'(event_line_write);
  assign events[1] = STEP_BITS'(event_line_read);
  assign events[2] = STEP_BITS'(event_retire);
  assign events[3] = event_waves_released;
  assign events[4] = STEP_BITS'(event_retire_errors);
  assign events[5] = STEP_BITS'(event_read_error);
  assign events[6] = STEP_BITS'(event_export_error);

  for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
    event_counter #(
      .STEP_BITS (STEP_BITS)
    ) u_counter (
      .clk   (clk),
      .rst_n (rst_n),
      .clear (counter_clear[k]),
      .step  (event_valid ? events[k] : '0),
      .count (counters[k])
    );
  end

endmodule
