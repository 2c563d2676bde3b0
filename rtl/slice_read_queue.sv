// Read queue of one slice, served out of order around the bank being written
//
// Entries stay where they are written and an age matrix orders them. Each cycle we pick
// the oldest queued read whose bank the next cycle's write leaves free, so the read that
// issues next comes straight from a register. An arriving read issues at once when no
// older read can and its bank is free, otherwise it takes a free entry.
module slice_read_queue
  import gunzburg_atr_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,

  // arriving read, bank one-hot (all zero for a read that needs no bank)
  input  logic                     arrival_valid,
  input  logic [BANKS-1:0]         arrival_bank,
  input  logic [ROW_BITS-1:0]      arrival_row,
  input  logic [PORT_BITS-1:0]     arrival_port,
  input  logic [ENTRY_BITS-1:0]    arrival_entry,
  input  logic                     arrival_error,

  // banks written this cycle and next cycle
  input  logic [BANKS-1:0]         bank_busy,
  input  logic [BANKS-1:0]         bank_busy_next,

  // read sent to the banks this cycle
  output logic                     issue_valid,
  output logic [BANKS-1:0]         issue_bank,
  output logic [ROW_BITS-1:0]      issue_row,
  output logic [PORT_BITS-1:0]     issue_port,
  output logic [ENTRY_BITS-1:0]    issue_entry,
  output logic                     issue_error
);

  localparam int DEPTH = SLICE_READ_QUEUE_DEPTH;

  // Entries
  logic [DEPTH-1:0]                 valid;
  logic [DEPTH-1:0][BANKS-1:0]      bank;
  logic [DEPTH-1:0][ROW_BITS-1:0]   row;
  logic [DEPTH-1:0][PORT_BITS-1:0]  port;
  logic [DEPTH-1:0][ENTRY_BITS-1:0] entry;
  logic [DEPTH-1:0]                 error;

  // Age matrix
  // For i > j, older[i][j] is set when entry i was written before entry j. The other half
  // is its complement and is not stored.
  logic [DEPTH-1:0] older [DEPTH];

  function automatic logic is_older(input int i, input int j);
    if (i > j) begin
      return older[i][j];
    end
    return ~older[j][i];
  endfunction

  // Picked read
  logic                  picked_valid;
  logic [DEPTH-1:0]      picked;
  logic [BANKS-1:0]      picked_bank;
  logic [ROW_BITS-1:0]   picked_row;
  logic [PORT_BITS-1:0]  picked_port;
  logic [ENTRY_BITS-1:0] picked_entry;
  logic                  picked_error;

  // Read stored last cycle
  // The read that joined the queue last cycle was not there for the pick, so it gets its
  // own copy and issues when nothing was picked and its bank is free. Whether its bank is
  // free is known a cycle ahead, like the pick.
  logic                  recent_free;
  logic [DEPTH-1:0]      recent_entry_slot;
  logic [BANKS-1:0]      recent_bank;
  logic [ROW_BITS-1:0]   recent_row;
  logic [PORT_BITS-1:0]  recent_port;
  logic [ENTRY_BITS-1:0] recent_entry;
  logic                  recent_error;

  // Issue
  // Oldest first: the picked read, then last cycle's read, then the arrival. The arrival's
  // bank enable skips the OR over the busy banks, since its bank is one-hot.
  logic recent_issue;
  logic arrival_issue;
  logic store;

  assign recent_issue = ~picked_valid & recent_free;
  assign arrival_issue = arrival_valid & ~picked_valid & ~recent_free & ~|(arrival_bank & bank_busy);
  assign issue_valid = picked_valid | recent_issue | arrival_issue;
  assign store = arrival_valid & ~arrival_issue;

  always_comb begin
    if (picked_valid) begin
      issue_bank = picked_bank;
      issue_row = picked_row;
      issue_port = picked_port;
      issue_entry = picked_entry;
      issue_error = picked_error;
    end else if (recent_free) begin
      issue_bank = recent_bank;
      issue_row = recent_row;
      issue_port = recent_port;
      issue_entry = recent_entry;
      issue_error = recent_error;
    end else begin
      issue_bank = {BANKS{arrival_valid}} & arrival_bank & ~bank_busy;
      issue_row = arrival_row;
      issue_port = arrival_port;
      issue_entry = arrival_entry;
      issue_error = arrival_error;
    end
  end

  // Free entry
  // Every read in the slice holds a crossbar credit, so an arriving read always finds a
  // free entry. The arrival's fields are written there whether or not it issues.
  logic [DEPTH-1:0] free_first;

  always_comb begin
    logic taken;
    taken = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      free_first[i] = ~valid[i] & ~taken;
      taken = taken | ~valid[i];
    end
  end

  logic [DEPTH-1:0] issued;

  assign issued = picked | (recent_entry_slot & {DEPTH{recent_issue}});

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
      recent_free <= 1'b0;
    end else begin
      valid <= (valid & ~issued) | (free_first & {DEPTH{store}});
      recent_free <= store & ~|(arrival_bank & bank_busy_next);
    end
  end

  always_ff @(posedge clk) begin
    recent_entry_slot <= free_first;
    recent_bank <= arrival_bank;
    recent_row <= arrival_row;
    recent_port <= arrival_port;
    recent_entry <= arrival_entry;
    recent_error <= arrival_error;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (arrival_valid && free_first[i]) begin
        bank[i] <= arrival_bank;
        row[i] <= arrival_row;
        port[i] <= arrival_port;
        entry[i] <= arrival_entry;
        error[i] <= arrival_error;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 1; i < DEPTH; i++) begin
      for (int j = 0; j < DEPTH - 1; j++) begin
        if (j < i && arrival_valid && free_first[i]) begin
          older[i][j] <= 1'b0;
        end else if (j < i && arrival_valid && free_first[j]) begin
          older[i][j] <= 1'b1;
        end
      end
    end
  end

  // Pick for the next cycle
  // The entries issuing now and the arrival are left out, so the pick uses registers only.
  // Last cycle's read is left out whenever its bank is free, even if a picked read goes
  // first, which keeps the picked flag off this path and costs that read one cycle.
  logic [DEPTH-1:0]      candidate;
  logic [DEPTH-1:0]      pick;
  logic [BANKS-1:0]      pick_bank;
  logic [ROW_BITS-1:0]   pick_row;
  logic [PORT_BITS-1:0]  pick_port;
  logic [ENTRY_BITS-1:0] pick_entry;
  logic                  pick_error;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      candidate[i] = valid[i] & ~picked[i] & ~(recent_entry_slot[i] & recent_free) & ~|(bank[i] & bank_busy_next);
    end
  end

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      pick[i] = candidate[i];
      for (int j = 0; j < DEPTH; j++) begin
        if (j != i) begin
          pick[i] = pick[i] & (~candidate[j] | is_older(i, j));
        end
      end
    end
  end

  always_comb begin
    pick_bank = '0;
    pick_row = '0;
    pick_port = '0;
    pick_entry = '0;
    pick_error = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      pick_bank = pick_bank | (pick[i] ? bank[i] : '0);
      pick_row = pick_row | (pick[i] ? row[i] : '0);
      pick_port = pick_port | (pick[i] ? port[i] : '0);
      pick_entry = pick_entry | (pick[i] ? entry[i] : '0);
      pick_error = pick_error | (pick[i] & error[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      picked_valid <= 1'b0;
      picked <= '0;
    end else begin
      picked_valid <= |candidate;
      picked <= pick;
    end
  end

  always_ff @(posedge clk) begin
    picked_bank <= pick_bank;
    picked_row <= pick_row;
    picked_port <= pick_port;
    picked_entry <= pick_entry;
    picked_error <= pick_error;
  end

endmodule
