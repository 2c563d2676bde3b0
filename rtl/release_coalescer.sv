// In-order release of finished waves
//
// A wave is finished when it is allocated, export-done and all of its counts are zero.
// Each cycle we release the run of finished waves that starts at the tail, in one step,
// and move the tail past it. The lines freed are the distance from the old tail's base to
// the end of the last wave released. Both the count and the lines freed are worked out
// one cycle later, from registered run flags and the still intact wave table.
module release_coalescer
  import gunzburg_atr_pkg::*;
#(
  localparam int BLOCK_BITS = LINE_BITS - VERTEX_BITS
) (
  input  logic                                clk,
  input  logic                                reset_root,

  // wave table
  input  logic [WAVES-1:0]                    wave_allocated,
  input  logic [WAVES-1:0]                    wave_export_done,
  input  logic [WAVES-1:0]                    wave_zero,
  input  logic [WAVES-1:0][BLOCK_BITS-1:0]    wave_base,
  input  logic [WAVES-1:0][2:0]               wave_lines,

  // releases
  output logic [WAVES-1:0]                    release_waves,
  output logic [WAVE_COUNT_BITS-1:0]          released_count,
  output logic                                freed_valid,
  output logic [BLOCK_BITS:0]                 freed_blocks
);

  // Leaf reset
  // Kept apart from the other units' leaf registers, which synthesis would merge.
  logic reset_q;

  (* keep *) always_ff @(posedge clk) begin
    reset_q <= reset_root;
  end

  // Run of finished waves from the tail
  logic [WAVES-1:0] tail;
  logic [WAVES-1:0] finished;
  logic [WAVES-1:0] last;
  logic             release_any;
  logic             release_all;

  assign finished = wave_allocated & wave_export_done & wave_zero;

  always_comb begin
    for (int i = 0; i < WAVES; i++) begin
      release_waves[i] = 1'b0;
      for (int distance = 0; distance < WAVES; distance++) begin
        logic run;
        run = tail[(i - distance + WAVES) % WAVES];
        for (int j = 0; j < WAVES; j++) begin
          if (j <= distance) begin
            run = run & finished[(i - distance + j + WAVES) % WAVES];
          end
        end
        release_waves[i] = release_waves[i] | run;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < WAVES; i++) begin
      last[i] = release_waves[i] & (tail[(i + 1) % WAVES] | ~release_waves[(i + 1) % WAVES]);
    end
  end

  // Both straight from the finished flags, to keep them off the run's path
  assign release_any = |(tail & finished);
  assign release_all = &finished;

  // Tail
  logic [WAVES-1:0] tail_next;
  logic [WAVES-1:0] released_q;
  logic [WAVES-1:0] last_q;
  logic             release_q;

  always_comb begin
    tail_next = tail;
    if (release_any && !release_all) begin
      for (int i = 0; i < WAVES; i++) begin
        tail_next[i] = release_waves[(i - 1 + WAVES) % WAVES] & ~release_waves[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      tail <= WAVES'(1);
      release_q <= 1'b0;
    end else begin
      tail <= tail_next;
      release_q <= release_any;
    end
  end

  always_ff @(posedge clk) begin
    released_q <= release_waves;
    last_q <= last;
  end

  // Release count
  logic [WAVE_COUNT_BITS-1:0] release_total;

  always_comb begin
    release_total = '0;
    for (int i = 0; i < WAVES; i++) begin
      release_total = release_total + WAVE_COUNT_BITS'(released_q[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      released_count <= '0;
    end else if (release_q) begin
      released_count <= release_total;
    end else begin
      released_count <= '0;
    end
  end

  // Lines freed
  // A release of every line (1,024) wraps the block difference to 0, and a release
  // frees at least one block, so 0 stands for 32 blocks.
  logic [BLOCK_BITS-1:0] tail_base;
  logic [BLOCK_BITS-1:0] last_base;
  logic [2:0]            last_lines;
  logic [BLOCK_BITS-1:0] last_end;
  logic [BLOCK_BITS-1:0] freed_difference;

  always_comb begin
    last_base = '0;
    last_lines = '0;
    for (int i = 0; i < WAVES; i++) begin
      last_base = last_base | (last_q[i] ? wave_base[i] : '0);
      last_lines = last_lines | (last_q[i] ? wave_lines[i] : '0);
    end
  end

  assign last_end = last_base + BLOCK_BITS'(last_lines) + 1'b1;
  assign freed_difference = last_end - tail_base;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      tail_base <= '0;
      freed_valid <= 1'b0;
      freed_blocks <= '0;
    end else begin
      freed_valid <= release_q;
      if (release_q) begin
        tail_base <= last_end;
        freed_blocks <= {freed_difference == '0, freed_difference};
      end
    end
  end

endmodule
