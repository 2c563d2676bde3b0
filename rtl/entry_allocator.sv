// Response entry allocation for one raster port. Free entries wait in a list, and
// each slice has one entry picked ahead from it, so the slice arbiters can reserve
// up to four entries of a port in one cycle without searching. A slot that is used
// or empty is refilled from the head of the list in the same cycle, lower slices
// first. Entries come back to the tail when their response is sent.
module entry_allocator
  import gunzburg_atr_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset,
  input  logic [SLICES-1:0]                  take,
  output logic [SLICES-1:0]                  pick_valid,
  output logic [SLICES-1:0][ENTRY_BITS-1:0]  pick_entry,
  input  logic                               release_valid,
  input  logic [ENTRY_BITS-1:0]              release_entry
);

  localparam int LISTED_AT_RESET = RESPONSE_ENTRIES - SLICES;
  localparam int LIST_COUNT_BITS = ENTRY_BITS + 1;

  // List pointers wrap at 2**ENTRY_BITS, so RESPONSE_ENTRIES must be a power of two
  logic [ENTRY_BITS-1:0]              free_list [RESPONSE_ENTRIES];
  logic [ENTRY_BITS-1:0]              head;
  logic [ENTRY_BITS-1:0]              tail;
  logic [LIST_COUNT_BITS-1:0]         free_count;
  logic [SLICES-1:0][ENTRY_BITS-1:0]  window_entry;
  logic [SLICES-1:0]                  window_valid;
  logic [SLICES-1:0]                  refill;
  logic [SLICES-1:0][ENTRY_BITS-1:0]  refill_entry;
  logic [SLICES-1:0]                  refill_valid;
  logic [SLICES:0]                    refill_count;
  logic [SLICES:0]                    consumed;

  // First entries of the list
  // The list is advanced past the entries taken in the previous cycle here, at
  // the start of the cycle, so the late take bits end at a one-hot register.
  logic [SLICES:0]              consumed_last;
  logic [ENTRY_BITS-1:0]        current_head;
  logic [LIST_COUNT_BITS-1:0]   current_count;

  always_comb begin
    current_head = '0;
    current_count = '0;
    for (int k = 0; k <= SLICES; k++) begin
      current_head = current_head | ((head + ENTRY_BITS'(k)) & {ENTRY_BITS{consumed_last[k]}});
      current_count = current_count | ((free_count - LIST_COUNT_BITS'(k)) & {LIST_COUNT_BITS{consumed_last[k]}});
    end
    for (int j = 0; j < SLICES; j++) begin
      window_entry[j] = free_list[current_head + ENTRY_BITS'(j)];
      window_valid[j] = current_count > LIST_COUNT_BITS'(j);
    end
  end

  // Refill used and empty slots in slice order
  // The take bits arrive late from the slice arbiters, so every count of them is
  // decoded straight to one-hot, and a slot takes the list entry after those
  // claimed by the slots below it.
  function automatic logic [SLICES:0] count_below(input logic [SLICES-1:0] bits, input int width);
    logic [SLICES:0] count;
    count = '0;
    for (int pattern = 0; pattern < (1 << width); pattern++) begin
      int ones;
      logic match;
      ones = 0;
      match = 1'b1;
      for (int i = 0; i < width; i++) begin
        ones = ones + ((pattern >> i) & 1);
        match = match & (bits[i] == 1'(pattern >> i));
      end
      count[ones] = count[ones] | match;
    end
    return count;
  endfunction

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      logic [SLICES:0] rank;
      refill[s] = take[s] | ~pick_valid[s];
      rank = count_below(refill, s);
      refill_entry[s] = '0;
      refill_valid[s] = 1'b0;
      for (int k = 0; k < SLICES; k++) begin
        refill_entry[s] = refill_entry[s] | (window_entry[k] & {ENTRY_BITS{rank[k]}});
        refill_valid[s] = refill_valid[s] | (window_valid[k] & rank[k]);
      end
    end
    refill_count = count_below(refill, SLICES);
  end

  // Entries taken from the list: the refills that found a listed entry
  always_comb begin
    logic [SLICES+1:0] listed_at_least;
    logic [SLICES+1:0] taken_at_least;
    listed_at_least = {1'b0, window_valid, 1'b1};
    for (int k = 0; k <= SLICES + 1; k++) begin
      taken_at_least[k] = (|(refill_count >> k)) & listed_at_least[k];
    end
    for (int k = 0; k <= SLICES; k++) begin
      consumed[k] = taken_at_least[k] & ~taken_at_least[k + 1];
    end
  end

  // Slots
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (reset) begin
        pick_valid[s] <= 1'b1;
        pick_entry[s] <= ENTRY_BITS'(s);
      end else if (refill[s]) begin
        pick_valid[s] <= refill_valid[s];
        pick_entry[s] <= refill_entry[s];
      end
    end
  end

  // Free list
  always_ff @(posedge clk) begin
    if (reset) begin
      head <= '0;
      tail <= ENTRY_BITS'(LISTED_AT_RESET);
      free_count <= LIST_COUNT_BITS'(LISTED_AT_RESET);
      consumed_last <= (SLICES + 1)'(1);
    end else begin
      head <= current_head;
      free_count <= current_count + LIST_COUNT_BITS'(release_valid);
      consumed_last <= consumed;
      if (release_valid) begin
        tail <= tail + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < RESPONSE_ENTRIES; i++) begin
      if (reset) begin
        free_list[i] <= ENTRY_BITS'(i + SLICES);
      end else if (release_valid && tail == ENTRY_BITS'(i)) begin
        free_list[i] <= release_entry;
      end
    end
  end

  // Only a picked entry can be taken
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert ((take & ~pick_valid) == '0);
      assert (!(release_valid && current_count == LIST_COUNT_BITS'(RESPONSE_ENTRIES)));
      assert (consumed != '0 && (consumed & (consumed - 1'b1)) == '0);
    end
  end

endmodule
