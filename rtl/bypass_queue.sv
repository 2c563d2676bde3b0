// Request queue that hands its input straight to the head while empty
module bypass_queue
  import gunzburg_atr_pkg::*;
#(
  parameter int WIDTH = 16,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_enable,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  // Both pointers are one-hot, so the head select is a plain AND-OR. The fill
  // level is a thermometer code that shifts by one, which keeps an adder off the
  // late pop.
  logic [DEPTH-1:0]       read_pointer;
  logic [DEPTH-1:0]       write_pointer;
  logic [DEPTH-1:0]       level;
  logic                   stored;
  logic [WIDTH-1:0]       storage [DEPTH];
  logic [WIDTH-1:0]       stored_head;

  // Head
  always_comb begin
    stored_head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      stored_head = stored_head | (storage[i] & {WIDTH{read_pointer[i]}});
    end
  end

  assign stored = level[0];
  assign head_valid = stored | push;
  assign head_data = stored ? stored_head : push_data;

  // Pointers
  // Every push takes the tail entry and every pop the head, so a push popped at
  // once through an empty queue moves both pointers and leaves the level alone.
  // The write side then never waits for the arbiters.
  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer <= DEPTH'(1);
      write_pointer <= DEPTH'(1);
      level <= '0;
    end else begin
      if (pop) begin
        read_pointer <= {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};
      end
      if (push) begin
        write_pointer <= {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};
      end
      if (push && !pop) begin
        level <= {level[DEPTH-2:0], 1'b1};
      end else if (pop && !push) begin
        level <= {1'b0, level[DEPTH-1:1]};
      end
    end
  end

  // Entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    gated_register #(
      .WIDTH (WIDTH)
    ) u_entry (
      .clk         (clk),
      .reset       (reset),
      .scan_enable (scan_enable),
      .enable      (push & write_pointer[i]),
      .d           (push_data),
      .q           (storage[i])
    );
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

  // Credits upstream keep a push off a full queue
  always_ff @(posedge clk) begin
    if (!reset && reset_cycles > RESET_STAGES) begin
      assert (!(push && level[DEPTH-1]));
      assert (!(pop && !head_valid));
      assert ((level & (level + 1'b1)) == '0);
    end
  end

endmodule
