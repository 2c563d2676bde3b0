// Ring slice: one engine's attribute ring, its counts and its read server
module ring_slice
  import gunzburg_atr_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_enable,
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  output logic [SCAN_CHAINS-1:0]   scan_out,

  // engine export (north edge)
  input  logic                     export_alloc_valid,
  input  logic [2:0]               export_alloc_lines,
  input  logic                     export_valid,
  input  logic [DATA_BITS-1:0]     export_data,
  input  logic [VERTEX_BITS-1:0]   export_vertex,
  input  logic [ATTR_BITS-1:0]     export_attr,
  input  logic [COUNT_BITS-1:0]    export_count,
  output logic                     export_ready,
  output logic                     export_credit,
  output logic [WAVE_BITS-1:0]     export_credit_wave,

  // read requests from the crossbar
  input  logic                     read_valid,
  input  logic [SLOT_BITS-1:0]     read_slot,
  input  logic [ATTR_BITS-1:0]     read_attr,
  input  logic [PORT_BITS-1:0]     read_port,
  input  logic [ENTRY_BITS-1:0]    read_entry,
  output logic                     read_credit,

  // responses to the crossbar
  output logic                     response_valid,
  output logic [DATA_BITS-1:0]     response_data,
  output logic [PORT_BITS-1:0]     response_port,
  output logic [ENTRY_BITS-1:0]    response_entry,

  // retirements from the crossbar
  input  logic                     retire_valid,
  input  logic [SLOT_BITS-1:0]     retire_slot0,
  input  logic [SLOT_BITS-1:0]     retire_slot1,
  input  logic [SLOT_BITS-1:0]     retire_slot2,

  // configuration from the register file (already clamped)
  input  logic [WAVE_COUNT_BITS-1:0] limit_waves,
  input  logic [LINE_COUNT_BITS-1:0] limit_lines,

  // occupancy and events to the register file
  output logic [WAVE_COUNT_BITS-1:0] status_waves_used,
  output logic [LINE_COUNT_BITS-1:0] status_lines_used,
  output logic                     event_line_write,
  output logic                     event_line_read,
  output logic                     event_retire,
  output logic [WAVE_COUNT_BITS-1:0] event_waves_released,
  output logic [1:0]               event_retire_errors,
  output logic                     event_read_error,
  output logic [1:0]               event_export_error
);

  localparam int BLOCK_BITS = LINE_BITS - VERTEX_BITS;

  // Reset root
  // The first of the slice's two reset stages. Each unit registers it once more.
  logic reset_root;

  always_ff @(posedge clk) begin
    reset_root <= ~rst_n;
  end

  // Inputs without function here
  // The scan chains are stitched after synthesis, and lines are allocated in blocks of 32,
  // so the limit's low bits never decide a credit.
  logic unused_inputs;

  assign unused_inputs = &{1'b0, scan_in, limit_lines[VERTEX_BITS-1:0]};
  assign scan_out = '0;

  // Wave table
  logic [WAVES-1:0]                 wave_allocated;
  logic [WAVES-1:0]                 wave_export_done;
  logic [WAVES-1:0][BLOCK_BITS-1:0] wave_base;
  logic [WAVES-1:0][2:0]            wave_lines;
  logic [WAVES-1:0]                 wave_zero;

  // Allocation and credits
  logic                       alloc_accept;
  logic                       alloc_error;
  logic                       export_done_valid;
  logic [WAVE_BITS-1:0]       export_done_wave;
  logic [WAVES-1:0]           release_waves;
  logic [WAVE_COUNT_BITS-1:0] released_count;
  logic                       freed_valid;
  logic [BLOCK_BITS:0]        freed_blocks;

  wave_allocator u_wave_allocator (
    .clk                (clk),
    .reset_root         (reset_root),
    .export_alloc_valid (export_alloc_valid),
    .export_alloc_lines (export_alloc_lines),
    .export_credit      (export_credit),
    .export_credit_wave (export_credit_wave),
    .limit_waves        (limit_waves),
    .limit_blocks       (limit_lines[LINE_COUNT_BITS-1:VERTEX_BITS]),
    .alloc_accept       (alloc_accept),
    .alloc_error        (alloc_error),
    .export_done_valid  (export_done_valid),
    .export_done_wave   (export_done_wave),
    .release_waves      (release_waves),
    .released_count     (released_count),
    .freed_valid        (freed_valid),
    .freed_blocks       (freed_blocks),
    .wave_allocated     (wave_allocated),
    .wave_export_done   (wave_export_done),
    .wave_base          (wave_base),
    .wave_lines         (wave_lines),
    .status_waves_used  (status_waves_used),
    .status_lines_used  (status_lines_used)
  );

  // Export
  logic                  load_valid;
  logic [SLOT_BITS-1:0]  load_slot;
  logic [COUNT_BITS-1:0] load_count;
  logic [BANKS-1:0]      write_banks;
  logic [BANKS-1:0]      write_banks_next;
  logic [ROW_BITS-1:0]   write_row;
  logic [DATA_BITS-1:0]  write_data;

  export_writer u_export_writer (
    .clk                (clk),
    .reset_root         (reset_root),
    .scan_enable        (scan_enable),
    .export_valid       (export_valid),
    .export_data        (export_data),
    .export_vertex      (export_vertex),
    .export_attr        (export_attr),
    .export_count       (export_count),
    .export_ready       (export_ready),
    .alloc_accept       (alloc_accept),
    .alloc_error        (alloc_error),
    .wave_base          (wave_base),
    .wave_lines         (wave_lines),
    .export_done_valid  (export_done_valid),
    .export_done_wave   (export_done_wave),
    .load_valid         (load_valid),
    .load_slot          (load_slot),
    .load_count         (load_count),
    .write_banks        (write_banks),
    .write_banks_next   (write_banks_next),
    .write_row          (write_row),
    .write_data         (write_data),
    .event_line_write   (event_line_write),
    .event_export_error (event_export_error)
  );

  // Counts
  count_array u_count_array (
    .clk                 (clk),
    .reset_root          (reset_root),
    .retire_valid        (retire_valid),
    .retire_slot0        (retire_slot0),
    .retire_slot1        (retire_slot1),
    .retire_slot2        (retire_slot2),
    .wave_retirable      (wave_allocated & wave_export_done),
    .load_valid          (load_valid),
    .load_slot           (load_slot),
    .load_count          (load_count),
    .wave_zero           (wave_zero),
    .event_retire        (event_retire),
    .event_retire_errors (event_retire_errors)
  );

  // Release
  release_coalescer u_release_coalescer (
    .clk              (clk),
    .reset_root       (reset_root),
    .wave_allocated   (wave_allocated),
    .wave_export_done (wave_export_done),
    .wave_zero        (wave_zero),
    .wave_base        (wave_base),
    .wave_lines       (wave_lines),
    .release_waves    (release_waves),
    .released_count   (released_count),
    .freed_valid      (freed_valid),
    .freed_blocks     (freed_blocks)
  );

  assign event_waves_released = released_count;

  // Reads
  logic [BANKS-1:0]                read_banks;
  logic [ROW_BITS-1:0]             read_row;
  logic [BANKS-1:0][DATA_BITS-1:0] bank_data;

  read_server u_read_server (
    .clk              (clk),
    .reset_root       (reset_root),
    .scan_enable      (scan_enable),
    .read_valid       (read_valid),
    .read_slot        (read_slot),
    .read_attr        (read_attr),
    .read_port        (read_port),
    .read_entry       (read_entry),
    .read_credit      (read_credit),
    .wave_allocated   (wave_allocated),
    .wave_base        (wave_base),
    .wave_lines       (wave_lines),
    .write_banks      (write_banks),
    .write_banks_next (write_banks_next),
    .read_banks       (read_banks),
    .read_row         (read_row),
    .bank_data        (bank_data),
    .response_valid   (response_valid),
    .response_data    (response_data),
    .response_port    (response_port),
    .response_entry   (response_entry),
    .event_line_read  (event_line_read),
    .event_read_error (event_read_error)
  );

  // Banks
  // A write has the bank to itself, since the read server never picks a written bank.
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    ring_bank u_bank (
      .clk        (clk),
      .enable     (write_banks[b] | read_banks[b]),
      .write      (write_banks[b]),
      .row        (write_banks[b] ? write_row : read_row),
      .write_data (write_data),
      .read_data  (bank_data[b])
    );
  end

endmodule
