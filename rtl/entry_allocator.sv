// Response entry allocation for one pool of a raster port. Free entries wait in a
// list, and each user (a slice served by the pool) has one entry picked ahead from
// it, so the slice arbiters can reserve entries of a pool in the same cycle without
// searching. A slot that is used or empty is refilled from the head of the list in
// the same cycle, lower users first. Entries come back to the tail when their
// response is sent.
module entry_allocator
  import gunzburg_atr_pkg::*;
#(
  parameter int ENTRIES = 8,
  parameter int USERS = 2,
  localparam int INDEX_BITS = $clog2(ENTRIES)
) (
  input  logic                              clk,
  input  logic                              reset,
  input  logic [USERS-1:0]                  take,
  output logic [USERS-1:0]                  pick_valid,
  output logic [USERS-1:0][INDEX_BITS-1:0]  pick_entry,
  input  logic                              release_valid,
  input  logic [INDEX_BITS-1:0]             release_entry
);

  localparam int LISTED_AT_RESET = ENTRIES - USERS;
  localparam int LIST_COUNT_BITS = INDEX_BITS + 1;

  // List pointers wrap at 2**INDEX_BITS, so ENTRIES must be a power of two
  logic [INDEX_BITS-1:0]             free_list [ENTRIES];
  logic [INDEX_BITS-1:0]             head;
  logic [INDEX_BITS-1:0]             tail;
  logic [LIST_COUNT_BITS-1:0]        free_count;
  logic [USERS-1:0][INDEX_BITS-1:0]  window_entry;
  logic [USERS-1:0]                  window_valid;
  logic [USERS-1:0]                  refill;
  logic [USERS-1:0][INDEX_BITS-1:0]  refill_entry;
  logic [USERS-1:0]                  refill_valid;
  logic [USERS:0]                    refill_count;
  logic [USERS:0]                    consumed;

  // First entries of the list
  // The list is advanced past the entries taken in the previous cycle here, at
  // the start of the cycle, so the late take bits end at a one-hot register.
  logic [USERS:0]              consumed_last;
  logic [INDEX_BITS-1:0]       current_head;
  logic [LIST_COUNT_BITS-1:0]  current_count;

  always_comb begin
    current_head = '0;
    current_count = '0;
    for (int k = 0; k <= USERS; k++) begin
      current_head = current_head | ((head + INDEX_BITS'(k)) & {INDEX_BITS{consumed_last[k]}});
      current_count = current_count | ((free_count - LIST_COUNT_BITS'(k)) & {LIST_COUNT_BITS{consumed_last[k]}});
    end
    for (int j = 0; j < USERS; j++) begin
      window_entry[j] = free_list[current_head + INDEX_BITS'(j)];
      window_valid[j] = current_count > LIST_COUNT_BITS'(j);
    end
  end

  // Refill used and empty slots in user order
  // The take bits arrive late from the slice arbiters, so every count of them is
  // decoded straight to one-hot, and a slot takes the list entry after those
  // claimed by the slots below it.
  function automatic logic [USERS:0] count_below(input logic [USERS-1:0] bits, input int width);
    logic [USERS:0] count;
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
    for (int u = 0; u < USERS; u++) begin
      logic [USERS:0] rank;
      refill[u] = take[u] | ~pick_valid[u];
      rank = count_below(refill, u);
      refill_entry[u] = '0;
      refill_valid[u] = 1'b0;
      for (int k = 0; k < USERS; k++) begin
        refill_entry[u] = refill_entry[u] | (window_entry[k] & {INDEX_BITS{rank[k]}});
        refill_valid[u] = refill_valid[u] | (window_valid[k] & rank[k]);
      end
    end
    refill_count = count_below(refill, USERS);
  end

  // Entries taken from the list: the refills that found a listed entry
  always_comb begin
    logic [USERS+1:0] listed_at_least;
    logic [USERS+1:0] taken_at_least;
    listed_at_least = {1'b0, window_valid, 1'b1};
    for (int k = 0; k <= USERS + 1; k++) begin
      taken_at_least[k] = (|(refill_count >> k)) & listed_at_least[k];
    end
    for (int k = 0; k <= USERS; k++) begin
      consumed[k] = taken_at_least[k] & ~taken_at_least[k + 1];
    end
  end

  // Slots
  always_ff @(posedge clk) begin
    for (int u = 0; u < USERS; u++) begin
      if (reset) begin
        pick_valid[u] <= 1'b1;
        pick_entry[u] <= INDEX_BITS'(u);
      end else if (refill[u]) begin
        pick_valid[u] <= refill_valid[u];
        pick_entry[u] <= refill_entry[u];
      end
    end
  end

  // Free list
  always_ff @(posedge clk) begin
    if (reset) begin
      head <= '0;
      tail <= INDEX_BITS'(LISTED_AT_RESET);
      free_count <= LIST_COUNT_BITS'(LISTED_AT_RESET);
      consumed_last <= (USERS + 1)'(1);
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
    for (int i = 0; i < ENTRIES; i++) begin
      if (reset) begin
        free_list[i] <= INDEX_BITS'(i + USERS);
      end else if (release_valid && tail == INDEX_BITS'(i)) begin
        free_list[i] <= release_entry;
      end
    end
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

  // Only a picked entry can be taken
  always_ff @(posedge clk) begin
    if (!reset && reset_cycles > RESET_STAGES) begin
      assert ((take & ~pick_valid) == '0);
      assert (!(release_valid && current_count == LIST_COUNT_BITS'(ENTRIES)));
      assert (consumed != '0 && (consumed & (consumed - 1'b1)) == '0);
    end
  end

endmodule
