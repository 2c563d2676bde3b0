// Response entries of one raster port, split into one pool per crossbar edge. An
// entry gets its read's tag when the read is dispatched and its line when the slice
// answers, and only the slices on its pool's side write it. One response leaves a
// cycle: entries already waiting in either pool go first, in round-robin order, and
// otherwise a response arriving this cycle is sent straight through. An entry
// returns to its pool's allocator once its response has been sent.
module response_buffer
  import gunzburg_atr_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset,
  input  logic                                scan_enable,

  input  logic [SLICES-1:0]                   reserve_valid,
  input  logic [SLICES-1:0][ENTRY_BITS-1:0]   reserve_entry,
  input  logic [SLICES-1:0][TAG_BITS-1:0]     reserve_tag,

  input  logic [SLICES-1:0]                   arrival_valid,
  input  logic [SLICES-1:0][ENTRY_BITS-1:0]   arrival_entry,
  input  logic [SLICES-1:0][RESPONSE_ENTRIES/RESPONSE_POOLS-1:0] arrival_slot,
  input  logic [SLICES-1:0][DATA_BITS-1:0]    arrival_data,

  output logic                                response_valid,
  output logic [DATA_BITS-1:0]                response_data,
  output logic [TAG_BITS-1:0]                 response_tag,

  output logic                                release_valid,
  output logic [ENTRY_BITS-1:0]               release_entry
);

  localparam int POOL_ENTRIES = RESPONSE_ENTRIES / RESPONSE_POOLS;
  localparam int POOL_SLICES = SLICES / RESPONSE_POOLS;
  localparam int POOL_INDEX_BITS = $clog2(POOL_ENTRIES);

  logic [RESPONSE_ENTRIES-1:0]                   ready;
  logic [RESPONSE_ENTRIES-1:0][TAG_BITS-1:0]     tags;
  logic [DATA_BITS-1:0]                          entry_data [RESPONSE_ENTRIES];
  logic [RESPONSE_ENTRIES-1:0][POOL_SLICES-1:0]  write_select;
  logic [RESPONSE_ENTRIES-1:0]                   write;
  logic [SLICES-1:0][POOL_INDEX_BITS-1:0]        reserve_index;
  logic [SLICES-1:0][POOL_INDEX_BITS-1:0]        arrival_index;

  // A slice names entries of its own pool only, so the index within the pool
  // picks the entry.
  for (genvar s = 0; s < SLICES; s++) begin : g_index
    assign reserve_index[s] = reserve_entry[s][POOL_INDEX_BITS-1:0];
    assign arrival_index[s] = arrival_entry[s][POOL_INDEX_BITS-1:0];
  end

  // Send choice state
  logic [RESPONSE_ENTRIES-1:0]  chosen;
  logic                         chosen_valid;
  logic [SLICES-1:0]            first_arrival;
  logic [SLICES-1:0]            bypass;
  logic [SLICES-1:0]            first_stored;
  logic [RESPONSE_ENTRIES-1:0]  bypassed;
  logic [RESPONSE_ENTRIES-1:0]  arrival_choice;

  // Checks wait for a reset longer than the reset pipeline, because the leaf
  // first carries the pipeline's random power-up contents. Only the checks read
  // the count, so synthesis removes it.
  int reset_cycles = 0;

  always_ff @(posedge clk) begin
    if (reset_cycles <= RESET_STAGES) begin
      reset_cycles <= reset ? reset_cycles + 1 : 0;
    end
  end

  // Entry storage
  // The reservation also records which of the pool's two slices will answer, so
  // the 2:1 data select of every entry comes from a register. The arrival's place
  // in its pool comes decoded from the input register.
  for (genvar e = 0; e < RESPONSE_ENTRIES; e++) begin : g_entry
    localparam int FIRST_SLICE = (e / POOL_ENTRIES) * POOL_SLICES;
    localparam int INDEX = e % POOL_ENTRIES;

    logic [POOL_SLICES-1:0]  reserve_select;
    logic [POOL_SLICES-1:0]  source;
    logic [TAG_BITS-1:0]     tag_in;
    logic [DATA_BITS-1:0]    data_in;

    always_comb begin
      for (int i = 0; i < POOL_SLICES; i++) begin
        write_select[e][i] = arrival_valid[FIRST_SLICE + i] & arrival_slot[FIRST_SLICE + i][INDEX];
        reserve_select[i] = reserve_valid[FIRST_SLICE + i] & (reserve_index[FIRST_SLICE + i] == POOL_INDEX_BITS'(INDEX));
      end
    end

    assign write[e] = |write_select[e];
    assign bypassed[e] = |(write_select[e] & bypass[FIRST_SLICE +: POOL_SLICES]);
    assign arrival_choice[e] = |(write_select[e] & first_stored[FIRST_SLICE +: POOL_SLICES]);

    always_comb begin
      tag_in = '0;
      data_in = '0;
      for (int i = 0; i < POOL_SLICES; i++) begin
        tag_in = tag_in | (reserve_tag[FIRST_SLICE + i] & {TAG_BITS{reserve_select[i]}});
        data_in = data_in | (arrival_data[FIRST_SLICE + i] & {DATA_BITS{source[i]}});
      end
    end

    gated_register #(
      .WIDTH (TAG_BITS + POOL_SLICES)
    ) u_reservation (
      .clk         (clk),
      .reset       (reset),
      .scan_enable (scan_enable),
      .enable      (|reserve_select),
      .d           ({tag_in, reserve_select}),
      .q           ({tags[e], source})
    );

    gated_register #(
      .WIDTH (DATA_BITS)
    ) u_data (
      .clk         (clk),
      .reset       (reset),
      .scan_enable (scan_enable),
      .enable      (write[e]),
      .d           (data_in),
      .q           (entry_data[e])
    );

    // The answer comes from the slice the read was sent to
    always_ff @(posedge clk) begin
      if (!reset && reset_cycles > RESET_STAGES) begin
        assert ((write_select[e] & ~source) == '0);
      end
    end
  end

  // Send choice
  // The entry to send is chosen a cycle ahead and held one-hot in a register, so
  // the wide data select starts at a flop. An entry waiting in either pool always
  // goes before an arrival, and arrivals that lose are stored for a later cycle.
  logic [RESPONSE_ENTRIES-1:0]  next_ready;
  logic [RESPONSE_ENTRIES-1:0]  next_chosen;
  logic                         send;
  logic [DATA_BITS-1:0]         send_data;
  logic [TAG_BITS-1:0]          send_tag;
  logic [ENTRY_BITS-1:0]        send_entry;

  always_comb begin
    logic lower;
    lower = 1'b0;
    for (int s = 0; s < SLICES; s++) begin
      first_arrival[s] = arrival_valid[s] & ~lower;
      bypass[s] = first_arrival[s] & ~chosen_valid;
      lower = lower | arrival_valid[s];
    end
  end

  assign send = chosen_valid | (|arrival_valid);

  // Chosen entry
  logic [DATA_BITS-1:0]   stored_data;
  logic [TAG_BITS-1:0]    stored_tag;
  logic [ENTRY_BITS-1:0]  stored_entry;

  always_comb begin
    stored_data = '0;
    stored_tag = '0;
    stored_entry = '0;
    for (int e = 0; e < RESPONSE_ENTRIES; e++) begin
      stored_data = stored_data | (entry_data[e] & {DATA_BITS{chosen[e]}});
      stored_tag = stored_tag | (tags[e] & {TAG_BITS{chosen[e]}});
      stored_entry = stored_entry | (ENTRY_BITS'(e) & {ENTRY_BITS{chosen[e]}});
    end
  end

  // First arrival
  // Each arrival looks up its entry's tag from its index register alone, in
  // parallel with the port's arrival priority.
  logic [SLICES-1:0][TAG_BITS-1:0]  arrival_tag;
  logic [DATA_BITS-1:0]             arrival_line;
  logic [TAG_BITS-1:0]              arrival_line_tag;
  logic [ENTRY_BITS-1:0]            arrival_line_entry;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      arrival_tag[s] = '0;
      for (int i = 0; i < POOL_ENTRIES; i++) begin
        int e;
        e = (s / POOL_SLICES) * POOL_ENTRIES + i;
        arrival_tag[s] = arrival_tag[s] | (tags[e] & {TAG_BITS{arrival_slot[s][i]}});
      end
    end
  end

  always_comb begin
    arrival_line = '0;
    arrival_line_tag = '0;
    arrival_line_entry = '0;
    for (int s = 0; s < SLICES; s++) begin
      logic [ENTRY_BITS-1:0] entry;
      entry = ENTRY_BITS'((s / POOL_SLICES) * POOL_ENTRIES) | ENTRY_BITS'(arrival_index[s]);
      arrival_line = arrival_line | (arrival_data[s] & {DATA_BITS{first_arrival[s]}});
      arrival_line_tag = arrival_line_tag | (arrival_tag[s] & {TAG_BITS{first_arrival[s]}});
      arrival_line_entry = arrival_line_entry | (entry & {ENTRY_BITS{first_arrival[s]}});
    end
  end

  // The registered chosen_valid picks between the chosen entry and the first
  // arrival last, so it is the only late select on the data.
  assign send_data = chosen_valid ? stored_data : arrival_line;
  assign send_tag = chosen_valid ? stored_tag : arrival_line_tag;
  assign send_entry = chosen_valid ? stored_entry : arrival_line_entry;

  // Entry state: ready once written and not sent straight through
  assign next_ready = (ready & ~chosen) | (write & ~bypassed);

  // Next entry to send
  // Entries already waiting are chosen round-robin over both pools from registers
  // alone. Only when none waits is an entry stored this cycle chosen, the lowest
  // slice first, which keeps the arrival decode out of the round-robin tree.
  logic [RESPONSE_ENTRIES-1:0]  waiting;
  logic [RESPONSE_ENTRIES-1:0]  waiting_grant;

  assign waiting = ready & ~chosen;

  round_robin_arbiter #(
    .WIDTH (RESPONSE_ENTRIES)
  ) u_arbiter (
    .clk     (clk),
    .reset   (reset),
    .request (waiting),
    .grant   (waiting_grant)
  );

  always_comb begin
    logic lower;
    lower = 1'b0;
    for (int s = 0; s < SLICES; s++) begin
      first_stored[s] = arrival_valid[s] & ~bypass[s] & ~lower;
      lower = lower | (arrival_valid[s] & ~bypass[s]);
    end
  end

  assign next_chosen = (|waiting) ? waiting_grant : arrival_choice;

  always_ff @(posedge clk) begin
    if (reset) begin
      ready <= '0;
      chosen <= '0;
      chosen_valid <= 1'b0;
    end else begin
      ready <= next_ready;
      chosen <= next_chosen;
      chosen_valid <= |next_ready;
    end
  end

  // Output registers
  always_ff @(posedge clk) begin
    if (reset) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= send;
    end
  end

  gated_register #(
    .WIDTH (DATA_BITS + TAG_BITS)
  ) u_response (
    .clk         (clk),
    .reset       (reset),
    .scan_enable (scan_enable),
    .enable      (send),
    .d           ({send_data, send_tag}),
    .q           ({response_data, response_tag})
  );

  // Release
  // The entry goes back to its pool in the cycle it is sent, not from the output
  // register, because its line is copied out at this edge. That takes a cycle
  // off every entry's turn, which counts when a port reads one pool alone.
  assign release_valid = send;
  assign release_entry = send_entry;

  // A response lands only in a reserved entry, never in one still waiting, and
  // every slice names entries of its own pool
  always_ff @(posedge clk) begin
    if (!reset && reset_cycles > RESET_STAGES) begin
      assert ((write & ready) == '0);
      assert (chosen_valid == (ready != '0));
      for (int s = 0; s < SLICES; s++) begin
        assert (!(reserve_valid[s] && (reserve_entry[s] >> POOL_INDEX_BITS) != ENTRY_BITS'(s / POOL_SLICES)));
        assert (!(arrival_valid[s] && (arrival_entry[s] >> POOL_INDEX_BITS) != ENTRY_BITS'(s / POOL_SLICES)));
        assert (!arrival_valid[s] || arrival_slot[s] == POOL_ENTRIES'(1) << arrival_index[s]);
      end
    end
  end

endmodule
