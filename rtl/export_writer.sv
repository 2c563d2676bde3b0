// Export beats into the ring banks
//
// Beats are registered at the pins and belong to the oldest allocated wave that still
// waits for beats. A beat writes line base + 32 x attr + vertex through two write stages,
// and an attribute-0 beat also loads its slot's count. After 32 x N
// beats the wave is export-done, reported two cycles late so that the count array's wave
// zero flags already include the last load.
module export_writer
  import gunzburg_atr_pkg::*;
#(
  localparam int BLOCK_BITS = LINE_BITS - VERTEX_BITS
) (
  input  logic                                clk,
  input  logic                                reset_root,
  input  logic                                scan_enable,

  // export beats (engine export port)
  input  logic                                export_valid,
  input  logic [DATA_BITS-1:0]                export_data,
  input  logic [VERTEX_BITS-1:0]              export_vertex,
  input  logic [ATTR_BITS-1:0]                export_attr,
  input  logic [COUNT_BITS-1:0]               export_count,
  output logic                                export_ready,

  // allocations from the wave allocator
  input  logic                                alloc_accept,
  input  logic                                alloc_error,
  input  logic [WAVES-1:0][BLOCK_BITS-1:0]    wave_base,
  input  logic [WAVES-1:0][2:0]               wave_lines,

  // export-done to the wave allocator
  output logic                                export_done_valid,
  output logic [WAVE_BITS-1:0]                export_done_wave,

  // count loads
  output logic                                load_valid,
  output logic [SLOT_BITS-1:0]                load_slot,
  output logic [COUNT_BITS-1:0]               load_count,

  // bank writes, and the banks that the next cycle writes
  output logic [BANKS-1:0]                    write_banks,
  output logic [BANKS-1:0]                    write_banks_next,
  output logic [ROW_BITS-1:0]                 write_row,
  output logic [DATA_BITS-1:0]                write_data,

  output logic                                event_line_write,
  output logic [1:0]                          event_export_error
);

  localparam int BEAT_BITS = VERTEX_BITS + 3;
  localparam int BANK_BITS = $clog2(BANKS);

  // Leaf reset
  // Kept apart from the other units' leaf registers, which synthesis would merge.
  logic reset_q;

  (* keep *) always_ff @(posedge clk) begin
    reset_q <= reset_root;
  end

  // Beat input register
  logic                   beat_valid_q;
  logic [VERTEX_BITS-1:0] vertex_q;
  logic [ATTR_BITS-1:0]   attr_q;
  logic [COUNT_BITS-1:0]  count_q;
  logic [DATA_BITS-1:0]   data_q;
  logic                   data_clk;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      export_ready <= 1'b0;
      beat_valid_q <= 1'b0;
    end else begin
      export_ready <= 1'b1;
      beat_valid_q <= export_valid & export_ready;
    end
  end

  always_ff @(posedge clk) begin
    vertex_q <= export_vertex;
    attr_q <= export_attr;
    count_q <= export_count;
  end

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (export_valid),
    .reset       (reset_q),
    .scan_enable (scan_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_q <= export_data;
  end

  // Current export wave
  logic [WAVE_COUNT_BITS-1:0] waves_waiting;
  logic [WAVE_BITS-1:0]       export_wave;
  logic [BEAT_BITS-1:0]       beat_count;
  logic [BLOCK_BITS-1:0]      base;
  logic [2:0]                 lines;

  assign base = wave_base[export_wave];
  assign lines = wave_lines[export_wave];

  // Beat decode
  logic                  waiting;
  logic                  accept;
  logic                  attr_ok;
  logic                  last_beat;
  logic                  write;
  logic                  beat_error;
  logic [BLOCK_BITS-1:0] line_block;
  logic [BANK_BITS-1:0]  bank;
  logic [ROW_BITS-1:0]   row;

  assign waiting = waves_waiting != '0;
  assign accept = beat_valid_q & waiting;
  assign attr_ok = attr_q <= ATTR_BITS'(lines);
  assign last_beat = beat_count == {lines, {VERTEX_BITS{1'b1}}};
  assign write = accept & attr_ok;
  assign beat_error = beat_valid_q & ~(waiting & attr_ok);
  assign line_block = base + BLOCK_BITS'(attr_q);
  assign bank = vertex_q[BANK_BITS-1:0] + line_block[BANK_BITS-1:0];
  assign row = {line_block, vertex_q[VERTEX_BITS-1:BANK_BITS]};

  assign load_valid = accept & (attr_q == '0);
  assign load_slot = {export_wave, vertex_q};
  assign load_count = count_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      waves_waiting <= '0;
      export_wave <= '0;
      beat_count <= '0;
    end else begin
      if (alloc_accept && !(accept && last_beat)) begin
        waves_waiting <= waves_waiting + 1'b1;
      end else if (!alloc_accept && accept && last_beat) begin
        waves_waiting <= waves_waiting - 1'b1;
      end
      if (accept && last_beat) begin
        beat_count <= '0;
        if (export_wave == WAVE_BITS'(WAVES - 1)) begin
          export_wave <= '0;
        end else begin
          export_wave <= export_wave + 1'b1;
        end
      end else if (accept) begin
        beat_count <= beat_count + 1'b1;
      end
    end
  end

  // Export-done
  logic                 done_delayed;
  logic [WAVE_BITS-1:0] done_wave_delayed;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      done_delayed <= 1'b0;
      export_done_valid <= 1'b0;
    end else begin
      done_delayed <= accept & last_beat;
      export_done_valid <= done_delayed;
    end
  end

  always_ff @(posedge clk) begin
    done_wave_delayed <= export_wave;
    export_done_wave <= done_wave_delayed;
  end

  // Write stages
  // A write waits one stage before it reaches the banks, so that the read queue knows a
  // cycle ahead which bank is taken.
  logic [ROW_BITS-1:0]  stage_row;
  logic [DATA_BITS-1:0] stage_data;
  logic                 stage_clk;
  logic                 write_clk;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      write_banks_next <= '0;
      write_banks <= '0;
      event_line_write <= 1'b0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        write_banks_next[b] <= write & (bank == BANK_BITS'(b));
      end
      write_banks <= write_banks_next;
      event_line_write <= write;
    end
  end

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (write),
    .reset       (reset_q),
    .scan_enable (scan_enable),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_row <= row;
    stage_data <= data_q;
  end

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (|write_banks_next),
    .reset       (reset_q),
    .scan_enable (scan_enable),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_row <= stage_row;
    write_data <= stage_data;
  end

  // Export errors
  // An allocation error and a beat error can fall in one cycle, so the event counts both.
  always_ff @(posedge clk) begin
    if (reset_q) begin
      event_export_error <= '0;
    end else begin
      event_export_error <= 2'(alloc_error) + 2'(beat_error);
    end
  end

endmodule
