// Response entries of one raster port. An entry gets its read's tag when the read
// is dispatched and its line when the slice answers. One response leaves a cycle:
// entries already waiting go first, in round-robin order, and otherwise a response
// arriving this cycle is sent straight through. An entry returns to the port's
// allocator once its response has been sent.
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
  input  logic [SLICES-1:0][DATA_BITS-1:0]    arrival_data,

  output logic                                response_valid,
  output logic [DATA_BITS-1:0]                response_data,
  output logic [TAG_BITS-1:0]                 response_tag,

  output logic                                release_valid,
  output logic [ENTRY_BITS-1:0]               release_entry
);

  logic [RESPONSE_ENTRIES-1:0]                ready;
  logic [RESPONSE_ENTRIES-1:0][TAG_BITS-1:0]  tags;
  logic [DATA_BITS-1:0]                       entry_data [RESPONSE_ENTRIES];
  logic [RESPONSE_ENTRIES-1:0][SLICES-1:0]    write_select;
  logic [RESPONSE_ENTRIES-1:0]                write;

  // Entry storage
  // The reservation also records which slice will answer, so the data select of
  // every entry comes from a register and only the gate enable waits for the
  // arrival decode.
  for (genvar e = 0; e < RESPONSE_ENTRIES; e++) begin : g_entry
    logic [SLICES-1:0]     reserve_select;
    logic [SLICES-1:0]     source;
    logic [TAG_BITS-1:0]   tag_in;
    logic [DATA_BITS-1:0]  data_in;

    always_comb begin
      for (int s = 0; s < SLICES; s++) begin
        write_select[e][s] = arrival_valid[s] & (arrival_entry[s] == ENTRY_BITS'(e));
        reserve_select[s] = reserve_valid[s] & (reserve_entry[s] == ENTRY_BITS'(e));
      end
    end

    assign write[e] = |write_select[e];

    always_comb begin
      tag_in = '0;
      data_in = '0;
      for (int s = 0; s < SLICES; s++) begin
        tag_in = tag_in | (reserve_tag[s] & {TAG_BITS{reserve_select[s]}});
        data_in = data_in | (arrival_data[s] & {DATA_BITS{source[s]}});
      end
    end

    gated_register #(
      .WIDTH (TAG_BITS + SLICES)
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
      if (!reset) begin
        assert ((write_select[e] & ~source) == '0);
      end
    end
  end

  // Send choice
  // The entry to send is chosen a cycle ahead and held one-hot in a register, so
  // the wide data select starts at a flop. An entry waiting in the buffer always
  // goes before an arrival, and arrivals that lose are stored for a later cycle.
  logic [RESPONSE_ENTRIES-1:0]  chosen;
  logic                         chosen_valid;
  logic [SLICES-1:0]            first_arrival;
  logic [SLICES-1:0]            bypass;
  logic [RESPONSE_ENTRIES-1:0]  bypassed;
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

  always_comb begin
    for (int e = 0; e < RESPONSE_ENTRIES; e++) begin
      bypassed[e] = |(write_select[e] & first_arrival) & ~chosen_valid;
    end
  end

  assign send = chosen_valid | (|arrival_valid);

  // The chosen entry and the first arrival are selected apart, and the registered
  // chosen_valid picks between them last, so it is the only late select on the data.
  logic [DATA_BITS-1:0] stored_data;
  logic [DATA_BITS-1:0] arrival_line;

  always_comb begin
    stored_data = '0;
    send_tag = '0;
    send_entry = '0;
    for (int e = 0; e < RESPONSE_ENTRIES; e++) begin
      stored_data = stored_data | (entry_data[e] & {DATA_BITS{chosen[e]}});
      send_tag = send_tag | (tags[e] & {TAG_BITS{chosen[e] | bypassed[e]}});
      send_entry = send_entry | (ENTRY_BITS'(e) & {ENTRY_BITS{chosen[e] | bypassed[e]}});
    end
  end

  always_comb begin
    arrival_line = '0;
    for (int s = 0; s < SLICES; s++) begin
      arrival_line = arrival_line | (arrival_data[s] & {DATA_BITS{first_arrival[s]}});
    end
  end

  assign send_data = chosen_valid ? stored_data : arrival_line;

  // Entry state: ready once written and not sent straight through
  assign next_ready = (ready & ~chosen) | (write & ~bypassed);

  // Next entry to send
  // Entries already waiting are chosen round-robin from registers alone. Only when
  // none waits is an entry stored this cycle chosen, the lowest slice first, which
  // keeps the arrival decode out of the round-robin tree.
  logic [RESPONSE_ENTRIES-1:0]  waiting;
  logic [RESPONSE_ENTRIES-1:0]  waiting_grant;
  logic [SLICES-1:0]            stored_arrival;
  logic [SLICES-1:0]            first_stored;
  logic [RESPONSE_ENTRIES-1:0]  arrival_choice;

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
      stored_arrival[s] = arrival_valid[s] & ~bypass[s];
      first_stored[s] = stored_arrival[s] & ~lower;
      lower = lower | stored_arrival[s];
    end
    for (int e = 0; e < RESPONSE_ENTRIES; e++) begin
      arrival_choice[e] = |(write_select[e] & first_stored);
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

  assign release_valid = response_valid;

  gated_register #(
    .WIDTH (DATA_BITS + TAG_BITS + ENTRY_BITS)
  ) u_response (
    .clk         (clk),
    .reset       (reset),
    .scan_enable (scan_enable),
    .enable      (send),
    .d           ({send_data, send_tag, send_entry}),
    .q           ({response_data, response_tag, release_entry})
  );

  // A response lands only in a reserved entry, never in one still waiting
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert ((write & ready) == '0);
      assert (chosen_valid == (ready != '0));
    end
  end

endmodule
