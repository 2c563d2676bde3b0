// Request queue that hands its input straight to the head while empty
module bypass_queue #(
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
  logic                   enqueue;
  logic                   dequeue;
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

  // A push that is popped in the same cycle into an empty queue is never stored
  assign dequeue = pop & stored;
  assign enqueue = push & (stored | ~pop);

  // Pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer <= DEPTH'(1);
      write_pointer <= DEPTH'(1);
      level <= '0;
    end else begin
      if (dequeue) begin
        read_pointer <= {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};
      end
      if (enqueue) begin
        write_pointer <= {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};
      end
      if (enqueue && !dequeue) begin
        level <= {level[DEPTH-2:0], 1'b1};
      end else if (dequeue && !enqueue) begin
        level <= {1'b0, level[DEPTH-1:1]};
      end
    end
  end

  // Entries
  // Every push writes the tail entry, bypassed or not, so that the gate enable
  // does not wait for arbitration. The tail entry is free whenever a push arrives.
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

  // Credits upstream keep a push off a full queue
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(push && level[DEPTH-1]));
      assert ((level & (level + 1'b1)) == '0);
    end
  end

endmodule
