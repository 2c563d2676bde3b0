// Reference counts of the slice's vertex slots
//
// Each slot has a 6-bit count, loaded from attribute-0 export beats and decremented by
// retirements of three slot indices a cycle. A predecode stage turns every index into a
// one-hot pair (low four bits and the rest) and drops indices outside a retirable wave, so
// the update is a one-cycle loop per slot: an AND per pair, subtract 0 to 3, saturate at 0.
// A decrement that saturates and a dropped index each count as one retire error.
module count_array
  import gunzburg_atr_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset_root,

  // retirements from the crossbar
  input  logic                     retire_valid,
  input  logic [SLOT_BITS-1:0]     retire_slot0,
  input  logic [SLOT_BITS-1:0]     retire_slot1,
  input  logic [SLOT_BITS-1:0]     retire_slot2,

  // waves that are allocated and export-done
  input  logic [WAVES-1:0]         wave_retirable,

  // count loads from the export path
  input  logic                     load_valid,
  input  logic [SLOT_BITS-1:0]     load_slot,
  input  logic [COUNT_BITS-1:0]    load_count,

  output logic [WAVES-1:0]         wave_zero,
  output logic                     event_retire,
  output logic [1:0]               event_retire_errors
);

  localparam int INDICES = 3;
  localparam int LOW_BITS = 4;
  localparam int LOW_GROUPS = 2 ** LOW_BITS;
  localparam int HIGH_BITS = SLOT_BITS - LOW_BITS;
  localparam int HIGH_GROUPS = SLOTS / LOW_GROUPS;
  localparam int WAVE_INDEX_BITS = SLOT_BITS - VERTEX_BITS;
  localparam int WAVE_INDEX_RANGE = 2 ** WAVE_INDEX_BITS;

  // Leaf resets
  // The counts take their reset from one leaf register per group of slots, to keep the
  // fanout of each near a hundred flops. Synthesis would merge them without the keep.
  logic                   reset_q;
  logic [HIGH_GROUPS-1:0] group_reset;

  (* keep *) always_ff @(posedge clk) begin
    reset_q <= reset_root;
  end

  for (genvar h = 0; h < HIGH_GROUPS; h++) begin : g_group_reset
    logic reset_leaf;

    (* keep *) always_ff @(posedge clk) begin
      reset_leaf <= reset_root;
    end

    assign group_reset[h] = reset_leaf;
  end

  // Retirement input register
  logic                              retire_valid_q;
  logic [INDICES-1:0][SLOT_BITS-1:0] retire_slot_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      retire_valid_q <= 1'b0;
    end else begin
      retire_valid_q <= retire_valid;
    end
  end

  always_ff @(posedge clk) begin
    retire_slot_q[0] <= retire_slot0;
    retire_slot_q[1] <= retire_slot1;
    retire_slot_q[2] <= retire_slot2;
  end

  // Predecode
  // Slot values at or above SLOTS land on wave indices past WAVES, which read as not
  // retirable here, so one lookup covers both error cases.
  logic [WAVE_INDEX_RANGE-1:0]         retirable_padded;
  logic [INDICES-1:0]                  index_valid;
  logic [INDICES-1:0]                  index_ignored;
  logic [INDICES-1:0][LOW_GROUPS-1:0]  low_next;
  logic [INDICES-1:0][HIGH_GROUPS-1:0] high_next;
  logic                                repeat_second_next;
  logic                                repeat_third_next;
  logic                                repeat_third_twice_next;

  assign retirable_padded = WAVE_INDEX_RANGE'(wave_retirable);

  for (genvar k = 0; k < INDICES; k++) begin : g_index
    logic [SLOT_BITS-1:0] slot;

    assign slot = retire_slot_q[k];
    assign index_valid[k] = retire_valid_q & retirable_padded[slot[SLOT_BITS-1:VERTEX_BITS]];
    assign index_ignored[k] = retire_valid_q & ~index_valid[k];

    for (genvar l = 0; l < LOW_GROUPS; l++) begin : g_low
      assign low_next[k][l] = slot[LOW_BITS-1:0] == LOW_BITS'(l);
    end

    for (genvar h = 0; h < HIGH_GROUPS; h++) begin : g_high
      assign high_next[k][h] = index_valid[k] & (slot[SLOT_BITS-1:LOW_BITS] == HIGH_BITS'(h));
    end
  end

  // Repeats of one slot in a retirement
  // The n-th use of a slot saturates when the count is below n, so the later indices
  // carry how often their slot already appeared earlier in the retirement.
  logic same_01;
  logic same_02;
  logic same_12;

  assign same_01 = retire_slot_q[0] == retire_slot_q[1];
  assign same_02 = retire_slot_q[0] == retire_slot_q[2];
  assign same_12 = retire_slot_q[1] == retire_slot_q[2];
  assign repeat_second_next = same_01;
  assign repeat_third_next = same_02 | same_12;
  assign repeat_third_twice_next = same_02 & same_12;

  // Load predecode
  logic [LOW_GROUPS-1:0]  load_low_next;
  logic [HIGH_GROUPS-1:0] load_high_next;

  for (genvar l = 0; l < LOW_GROUPS; l++) begin : g_load_low
    assign load_low_next[l] = load_slot[LOW_BITS-1:0] == LOW_BITS'(l);
  end

  for (genvar h = 0; h < HIGH_GROUPS; h++) begin : g_load_high
    assign load_high_next[h] = load_valid & (load_slot[SLOT_BITS-1:LOW_BITS] == HIGH_BITS'(h));
  end

  // Predecode register
  logic [INDICES-1:0][LOW_GROUPS-1:0]  low_q;
  logic [INDICES-1:0][HIGH_GROUPS-1:0] high_q;
  logic [INDICES-1:0]                  ignored_q;
  logic                                update_valid_q;
  logic [HIGH_GROUPS-1:0]              repeat_second_q;
  logic [HIGH_GROUPS-1:0]              repeat_third_q;
  logic [HIGH_GROUPS-1:0]              repeat_third_twice_q;
  logic [LOW_GROUPS-1:0]               load_low_q;
  logic [HIGH_GROUPS-1:0]              load_high_q;
  logic [COUNT_BITS-1:0]               load_count_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      high_q <= '0;
      ignored_q <= '0;
      update_valid_q <= 1'b0;
      load_high_q <= '0;
    end else begin
      high_q <= high_next;
      ignored_q <= index_ignored;
      update_valid_q <= retire_valid_q;
      load_high_q <= load_high_next;
    end
  end

  always_ff @(posedge clk) begin
    low_q <= low_next;
    load_low_q <= load_low_next;
    load_count_q <= load_count;
  end

  // Repeat flags, one copy per group
  // Each copy drives only its group, rather than one flop driving the whole array.
  for (genvar h = 0; h < HIGH_GROUPS; h++) begin : g_group_repeat
    (* keep *) always_ff @(posedge clk) begin
      repeat_second_q[h] <= repeat_second_next;
      repeat_third_q[h] <= repeat_third_next;
      repeat_third_twice_q[h] <= repeat_third_twice_next;
    end
  end

  // Count update
  logic [COUNT_BITS-1:0] count [SLOTS];
  logic [SLOTS-1:0]      slot_zero;
  logic [SLOTS-1:0]      saturated0;
  logic [SLOTS-1:0]      saturated1;
  logic [SLOTS-1:0]      saturated2;

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    localparam int LOW = i % LOW_GROUPS;
    localparam int HIGH = i / LOW_GROUPS;

    logic [INDICES-1:0]  match;
    logic [1:0]          decrement;
    logic [COUNT_BITS:0] difference;
    logic                load;
    logic                below_two;
    logic                below_three;

    assign match[0] = low_q[0][LOW] & high_q[0][HIGH];
    assign match[1] = low_q[1][LOW] & high_q[1][HIGH];
    assign match[2] = low_q[2][LOW] & high_q[2][HIGH];

    assign decrement = 2'(match[0]) + 2'(match[1]) + 2'(match[2]);
    assign difference = {1'b0, count[i]} - (COUNT_BITS + 1)'(decrement);
    assign load = load_low_q[LOW] & load_high_q[HIGH];

    always_ff @(posedge clk) begin
      if (group_reset[HIGH]) begin
        count[i] <= '0;
      end else if (load) begin
        count[i] <= load_count_q;
      end else if (difference[COUNT_BITS]) begin
        count[i] <= '0;
      end else begin
        count[i] <= difference[COUNT_BITS-1:0];
      end
    end

    // Missing decrements
    assign slot_zero[i] = count[i] == '0;
    assign below_two = count[i] < COUNT_BITS'(2);
    assign below_three = count[i] < COUNT_BITS'(3);
    assign saturated0[i] = low_q[0][LOW] & slot_zero[i];
    assign saturated1[i] = low_q[1][LOW] & (slot_zero[i] | (repeat_second_q[HIGH] & below_two));
    assign saturated2[i] = low_q[2][LOW] & (slot_zero[i] | (repeat_third_q[HIGH] & below_two) | (repeat_third_twice_q[HIGH] & below_three));
  end

  // Saturation per group
  // Every index matches one slot at most, so an OR over the array finds its saturation.
  // The OR is split at the groups and registered, because it spans the whole array.
  logic [INDICES-1:0][HIGH_GROUPS-1:0] group_saturated_q;
  logic [INDICES-1:0]                  group_ignored_q;
  logic                                group_valid_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      group_saturated_q <= '0;
      group_ignored_q <= '0;
      group_valid_q <= 1'b0;
    end else begin
      for (int h = 0; h < HIGH_GROUPS; h++) begin
        group_saturated_q[0][h] <= high_q[0][h] & (|saturated0[h*LOW_GROUPS +: LOW_GROUPS]);
        group_saturated_q[1][h] <= high_q[1][h] & (|saturated1[h*LOW_GROUPS +: LOW_GROUPS]);
        group_saturated_q[2][h] <= high_q[2][h] & (|saturated2[h*LOW_GROUPS +: LOW_GROUPS]);
      end
      group_ignored_q <= ignored_q;
      group_valid_q <= update_valid_q;
    end
  end

  // Retire events
  logic [INDICES-1:0] missing;

  assign missing[0] = (|group_saturated_q[0]) | group_ignored_q[0];
  assign missing[1] = (|group_saturated_q[1]) | group_ignored_q[1];
  assign missing[2] = (|group_saturated_q[2]) | group_ignored_q[2];

  always_ff @(posedge clk) begin
    if (reset_q) begin
      event_retire <= 1'b0;
      event_retire_errors <= '0;
    end else begin
      event_retire <= group_valid_q;
      event_retire_errors <= 2'(missing[0]) + 2'(missing[1]) + 2'(missing[2]);
    end
  end

  // Wave zero flags
  always_ff @(posedge clk) begin
    for (int w = 0; w < WAVES; w++) begin
      if (reset_q) begin
        wave_zero[w] <= 1'b1;
      end else begin
        wave_zero[w] <= &slot_zero[w*WAVE_SLOTS +: WAVE_SLOTS];
      end
    end
  end

endmodule
