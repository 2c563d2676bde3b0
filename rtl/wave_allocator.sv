// Wave table, line ring head and export credits of one slice
//
// We grant at most one credit a cycle from registered occupancy, naming the entry that the
// allocation will get, and an allocation takes the oldest credit and the next 32 x N lines
// from the head. Lines are counted in blocks of 32, the unit of every allocation. Releases
// come from the release coalescer: the entries clear at once and the wave and line counts
// drop two cycles later, which only ever delays a credit.
module wave_allocator
  import gunzburg_atr_pkg::*;
#(
  localparam int BLOCK_BITS = LINE_BITS - VERTEX_BITS
) (
  input  logic                                clk,
  input  logic                                reset_root,

  // allocation and credits (engine export port)
  input  logic                                export_alloc_valid,
  input  logic [2:0]                          export_alloc_lines,
  output logic                                export_credit,
  output logic [WAVE_BITS-1:0]                export_credit_wave,

  // limits from the register file
  input  logic [WAVE_COUNT_BITS-1:0]          limit_waves,
  input  logic [LINE_COUNT_BITS-VERTEX_BITS-1:0] limit_blocks,

  // allocation outcome, to the export writer
  output logic                                alloc_accept,
  output logic                                alloc_error,

  // export-done from the export writer
  input  logic                                export_done_valid,
  input  logic [WAVE_BITS-1:0]                export_done_wave,

  // releases from the release coalescer
  input  logic [WAVES-1:0]                    release_waves,
  input  logic [WAVE_COUNT_BITS-1:0]          released_count,
  input  logic                                freed_valid,
  input  logic [BLOCK_BITS:0]                 freed_blocks,

  // wave table
  output logic [WAVES-1:0]                    wave_allocated,
  output logic [WAVES-1:0]                    wave_export_done,
  output logic [WAVES-1:0][BLOCK_BITS-1:0]    wave_base,
  output logic [WAVES-1:0][2:0]               wave_lines,

  // occupancy
  output logic [WAVE_COUNT_BITS-1:0]          status_waves_used,
  output logic [LINE_COUNT_BITS-1:0]          status_lines_used
);

  localparam int CREDIT_BLOCKS = CREDIT_LINES / WAVE_SLOTS;
  localparam int LIMIT_BITS = LINE_COUNT_BITS - VERTEX_BITS;

  // Leaf reset
  // Kept apart from the other units' leaf registers, which synthesis would merge.
  logic reset_q;

  (* keep *) always_ff @(posedge clk) begin
    reset_q <= reset_root;
  end

  // Input registers
  logic                         alloc_valid_q;
  logic [2:0]                   alloc_lines_q;
  logic [WAVE_COUNT_BITS-1:0]   limit_waves_q;
  logic [LIMIT_BITS-1:0]        limit_blocks_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      alloc_valid_q <= 1'b0;
    end else begin
      alloc_valid_q <= export_alloc_valid;
    end
  end

  always_ff @(posedge clk) begin
    alloc_lines_q <= export_alloc_lines;
    limit_waves_q <= limit_waves;
    limit_blocks_q <= limit_blocks;
  end

  // Occupancy state
  logic [1:0]                   outstanding;
  logic [WAVE_COUNT_BITS-1:0]   waves_used;
  logic [BLOCK_BITS:0]          blocks_used;
  logic [BLOCK_BITS-1:0]        head;
  logic [WAVE_BITS-1:0]         credit_pointer;
  logic [WAVE_BITS-1:0]         alloc_pointer;

  // Credit rule
  logic                         grant;
  logic [WAVE_COUNT_BITS:0]     waves_claimed;
  logic [BLOCK_BITS+2:0]        blocks_claimed;

  assign waves_claimed = (WAVE_COUNT_BITS + 1)'(waves_used) + (WAVE_COUNT_BITS + 1)'(outstanding);
  assign blocks_claimed = (BLOCK_BITS + 3)'(blocks_used) + (BLOCK_BITS + 3)'(CREDIT_BLOCKS) * ((BLOCK_BITS + 3)'(outstanding) + 1'b1);
  assign grant = (outstanding < 2'(MAX_CREDITS))
               & (waves_claimed < (WAVE_COUNT_BITS + 1)'(limit_waves_q))
               & (blocks_claimed <= (BLOCK_BITS + 3)'(limit_blocks_q));

  // Allocation
  logic [BLOCK_BITS:0] alloc_blocks;

  assign alloc_accept = alloc_valid_q & (outstanding != '0);
  assign alloc_error = alloc_valid_q & (outstanding == '0);
  assign alloc_blocks = (BLOCK_BITS + 1)'(alloc_lines_q) + 1'b1;

  function automatic logic [WAVE_BITS-1:0] next_wave(input logic [WAVE_BITS-1:0] wave);
    if (wave == WAVE_BITS'(WAVES - 1)) begin
      return '0;
    end
    return wave + 1'b1;
  endfunction

  always_ff @(posedge clk) begin
    if (reset_q) begin
      outstanding <= '0;
      credit_pointer <= '0;
      alloc_pointer <= '0;
      head <= '0;
      waves_used <= '0;
      blocks_used <= '0;
      export_credit <= 1'b0;
      export_credit_wave <= '0;
    end else begin
      outstanding <= outstanding + 2'(grant) - 2'(alloc_accept);
      export_credit <= grant;
      if (grant) begin
        credit_pointer <= next_wave(credit_pointer);
        export_credit_wave <= credit_pointer;
      end
      if (alloc_accept) begin
        alloc_pointer <= next_wave(alloc_pointer);
        head <= head + alloc_blocks[BLOCK_BITS-1:0];
      end
      waves_used <= waves_used + WAVE_COUNT_BITS'(alloc_accept) - released_count;
      blocks_used <= blocks_used + (alloc_accept ? alloc_blocks : '0) - (freed_valid ? freed_blocks : '0);
    end
  end

  // Wave table
  // An entry is released only after export-done, and an allocation only takes a free
  // entry, so neither set meets a clear on one entry.
  always_ff @(posedge clk) begin
    for (int w = 0; w < WAVES; w++) begin
      if (reset_q) begin
        wave_allocated[w] <= 1'b0;
        wave_export_done[w] <= 1'b0;
        wave_base[w] <= '0;
        wave_lines[w] <= '0;
      end else begin
        if (alloc_accept && alloc_pointer == WAVE_BITS'(w)) begin
          wave_allocated[w] <= 1'b1;
          wave_base[w] <= head;
          wave_lines[w] <= alloc_lines_q;
        end else if (release_waves[w]) begin
          wave_allocated[w] <= 1'b0;
        end
        if (export_done_valid && export_done_wave == WAVE_BITS'(w)) begin
          wave_export_done[w] <= 1'b1;
        end else if (release_waves[w]) begin
          wave_export_done[w] <= 1'b0;
        end
      end
    end
  end

  assign status_waves_used = waves_used;
  assign status_lines_used = {blocks_used, VERTEX_BITS'(0)};

endmodule
