// Raster reads of one slice
//
// A read is registered at the pins, looks up its wave's base and forms the line, bank and
// row in the next cycle, and goes to the banks at the end of that cycle unless a queued
// read goes first or its bank is written. Otherwise it waits in the read queue. In the
// cycle of the SRAM read we select the bank's data and register the response with its tag.
module read_server
  import gunzburg_atr_pkg::*;
#(
  localparam int BLOCK_BITS = LINE_BITS - VERTEX_BITS
) (
  input  logic                                clk,
  input  logic                                reset_root,
  input  logic                                scan_enable,

  // read requests from the crossbar
  input  logic                                read_valid,
  input  logic [SLOT_BITS-1:0]                read_slot,
  input  logic [ATTR_BITS-1:0]                read_attr,
  input  logic [PORT_BITS-1:0]                read_port,
  input  logic [ENTRY_BITS-1:0]               read_entry,
  output logic                                read_credit,

  // wave table
  input  logic [WAVES-1:0]                    wave_allocated,
  input  logic [WAVES-1:0][BLOCK_BITS-1:0]    wave_base,
  input  logic [WAVES-1:0][2:0]               wave_lines,

  // banks
  input  logic [BANKS-1:0]                    write_banks,
  input  logic [BANKS-1:0]                    write_banks_next,
  output logic [BANKS-1:0]                    read_banks,
  output logic [ROW_BITS-1:0]                 read_row,
  input  logic [BANKS-1:0][DATA_BITS-1:0]     bank_data,

  // responses to the crossbar
  output logic                                response_valid,
  output logic [DATA_BITS-1:0]                response_data,
  output logic [PORT_BITS-1:0]                response_port,
  output logic [ENTRY_BITS-1:0]               response_entry,

  output logic                                event_line_read,
  output logic                                event_read_error
);

  localparam int BANK_BITS = $clog2(BANKS);
  localparam int WAVE_INDEX_BITS = SLOT_BITS - VERTEX_BITS;
  localparam int WAVE_INDEX_RANGE = 2 ** WAVE_INDEX_BITS;

  // Leaf reset
  // Kept apart from the other units' leaf registers, which synthesis would merge.
  logic reset_q;

  (* keep *) always_ff @(posedge clk) begin
    reset_q <= reset_root;
  end

  // Request input register
  logic                   request_valid_q;
  logic [SLOT_BITS-1:0]   slot_q;
  logic [ATTR_BITS-1:0]   attr_q;
  logic [PORT_BITS-1:0]   port_q;
  logic [ENTRY_BITS-1:0]  entry_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      request_valid_q <= 1'b0;
    end else begin
      request_valid_q <= read_valid;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    slot_q <= read_slot;
    attr_q <= read_attr;
    port_q <= read_port;
    entry_q <= read_entry;
  end

  // The bank path to the SRAM enables has its own copy of the wave index, which keeps it
  // off the index's large load from the rest of the lookup. Both copies carry a keep, or
  // synthesis merges them.
  logic [SLOT_BITS-VERTEX_BITS-1:0] bank_wave_q;

  (* keep *) always_ff @(posedge clk) begin
    bank_wave_q <= read_slot[SLOT_BITS-1:VERTEX_BITS];
  end

  // Wave lookup
  // Slots at or above SLOTS index the zero padding, which makes them unallocated and out
  // of range.
  logic [WAVE_INDEX_RANGE-1:0]                 allocated_padded;
  logic [WAVE_INDEX_RANGE-1:0]                 in_range_padded;
  logic [WAVE_INDEX_RANGE-1:0][BLOCK_BITS-1:0] base_padded;
  logic [WAVE_INDEX_RANGE-1:0][2:0]            lines_padded;
  logic [WAVE_INDEX_BITS-1:0]                  wave_index;
  logic                                        bank_in_range;
  logic [WAVE_INDEX_RANGE-1:0][BANK_BITS-1:0]  base_low_padded;
  logic [BANK_BITS-1:0]                        base_low;
  logic [2:0]                                  lines;

  always_comb begin
    allocated_padded = '0;
    in_range_padded = '0;
    base_padded = '0;
    lines_padded = '0;
    allocated_padded[WAVES-1:0] = wave_allocated;
    in_range_padded[WAVES-1:0] = '1;
    base_padded[WAVES-1:0] = wave_base;
    lines_padded[WAVES-1:0] = wave_lines;
  end

  assign wave_index = slot_q[SLOT_BITS-1:VERTEX_BITS];
  assign bank_in_range = in_range_padded[bank_wave_q];
  for (genvar w = 0; w < WAVE_INDEX_RANGE; w++) begin : g_base_low
    assign base_low_padded[w] = base_padded[w][BANK_BITS-1:0];
  end

  assign base_low = base_low_padded[bank_wave_q];
  assign lines = lines_padded[wave_index];

  // Line, bank and row
  // The line is added up for every wave ahead of the lookup, and the bank adds the vertex
  // and attribute bits ahead of it, to shorten the paths to the SRAM pins.
  logic [WAVE_INDEX_RANGE-1:0][BLOCK_BITS-1:0] line_block_padded;
  logic [BLOCK_BITS-1:0] line_block;
  logic [BANK_BITS-1:0]  bank_offset;
  logic [BANK_BITS-1:0]  bank;
  logic [BANKS-1:0]      arrival_bank;
  logic [ROW_BITS-1:0]   arrival_row;
  logic                  arrival_error;

  always_comb begin
    for (int w = 0; w < WAVE_INDEX_RANGE; w++) begin
      line_block_padded[w] = base_padded[w] + BLOCK_BITS'(attr_q);
    end
  end

  assign line_block = line_block_padded[wave_index];
  assign bank_offset = slot_q[BANK_BITS-1:0] + attr_q[BANK_BITS-1:0];
  assign bank = bank_offset + base_low;
  assign arrival_row = {line_block, slot_q[VERTEX_BITS-1:BANK_BITS]};
  assign arrival_error = ~allocated_padded[wave_index] | (attr_q > ATTR_BITS'(lines));

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      arrival_bank[b] = bank_in_range & (bank == BANK_BITS'(b));
    end
  end

  // Queue and issue
  logic                  issue_valid;
  logic [BANKS-1:0]      issue_bank;
  logic [PORT_BITS-1:0]  issue_port;
  logic [ENTRY_BITS-1:0] issue_entry;
  logic                  issue_error;

  slice_read_queue u_queue (
    .clk            (clk),
    .reset          (reset_q),
    .arrival_valid  (request_valid_q),
    .arrival_bank   (arrival_bank),
    .arrival_row    (arrival_row),
    .arrival_port   (port_q),
    .arrival_entry  (entry_q),
    .arrival_error  (arrival_error),
    .bank_busy      (write_banks),
    .bank_busy_next (write_banks_next),
    .issue_valid    (issue_valid),
    .issue_bank     (issue_bank),
    .issue_row      (read_row),
    .issue_port     (issue_port),
    .issue_entry    (issue_entry),
    .issue_error    (issue_error)
  );

  assign read_banks = issue_bank;

  // SRAM read cycle
  logic                  pending;
  logic [BANKS-1:0]      pending_bank;
  logic [PORT_BITS-1:0]  pending_port;
  logic [ENTRY_BITS-1:0] pending_entry;
  logic                  pending_error;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      read_credit <= 1'b0;
      pending <= 1'b0;
    end else begin
      read_credit <= issue_valid;
      pending <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    pending_bank <= issue_bank;
    pending_port <= issue_port;
    pending_entry <= issue_entry;
    pending_error <= issue_error;
  end

  // Bank data select
  // Banks that were not read give undefined data, so only the bank read last cycle is
  // selected, and a read that needed no bank selects none and returns zero. Each facing
  // pair of banks is merged on its own and kept apart, so that the merge sits in the
  // channel between the pair and one 128-bit bus leaves each channel.
  (* keep *) logic [BANKS/2-1:0][DATA_BITS-1:0] pair_data;
  logic [DATA_BITS-1:0] selected_data;

  always_comb begin
    selected_data = '0;
    for (int p = 0; p < BANKS / 2; p++) begin
      pair_data[p] = (pending_bank[2*p] ? bank_data[2*p] : '0) | (pending_bank[2*p+1] ? bank_data[2*p+1] : '0);
      selected_data = selected_data | pair_data[p];
    end
  end

  // Response register
  logic response_clk;

  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (pending),
    .reset       (reset_q),
    .scan_enable (scan_enable),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_data <= selected_data;
  end

  always_ff @(posedge response_clk) begin
    if (reset_q) begin
      response_port <= '0;
      response_entry <= '0;
    end else begin
      response_port <= pending_port;
      response_entry <= pending_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      response_valid <= 1'b0;
      event_line_read <= 1'b0;
      event_read_error <= 1'b0;
    end else begin
      response_valid <= pending;
      event_line_read <= pending;
      event_read_error <= pending & pending_error;
    end
  end

endmodule
