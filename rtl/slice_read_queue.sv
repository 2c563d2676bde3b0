// Read queue of one slice, served out of order around the bank being written
//
// Entries stay where they are written and an age matrix orders them. Each cycle we pick
// the oldest queued read whose bank the next cycle's write leaves free, so the read that
// issues next comes straight from a register. An arriving read issues at once when no
// queued read was picked and its bank is free, otherwise it takes a free entry.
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

  // Issue
  logic arrival_issue;
  logic store;

  assign arrival_issue = arrival_valid & ~picked_valid & ~|(arrival_bank & bank_busy);
  assign issue_valid = picked_valid | arrival_issue;
  assign store = arrival_valid & ~arrival_issue;

  // The arrival's bank enable skips the OR over the busy banks, since its bank is one-hot.
  assign issue_bank = picked_valid ? picked_bank : ({BANKS{arrival_valid}} & arrival_bank & ~bank_busy);
  assign issue_row = picked_valid ? picked_row : arrival_row;
  assign issue_port = picked_valid ? picked_port : arrival_port;
  assign issue_entry = picked_valid ? picked_entry : arrival_entry;
  assign issue_error = picked_valid ? picked_error : arrival_error;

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

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end else begin
      valid <= (valid & ~picked) | (free_first & {DEPTH{store}});
    end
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
  // The entry issuing now and the arrival are left out, so the pick uses registers only.
  logic [DEPTH-1:0]      candidate;
  logic [DEPTH-1:0]      pick;
  logic [BANKS-1:0]      pick_bank;
  logic [ROW_BITS-1:0]   pick_row;
  logic [PORT_BITS-1:0]  pick_port;
  logic [ENTRY_BITS-1:0] pick_entry;
  logic                  pick_error;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      candidate[i] = valid[i] & ~picked[i] & ~|(bank[i] & bank_busy_next);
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
