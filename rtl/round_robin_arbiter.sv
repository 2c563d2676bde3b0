// Round-robin arbiter, one grant a cycle
module round_robin_arbiter #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] grant
);

  // Requesters above the last grant go first
  // Each grant bit is written as its own reduction so that synthesis builds
  // balanced trees rather than a ripple through the requesters. The mask is
  // decoded from the registered last grant, off the request path.
  logic [WIDTH-1:0] last_grant;
  logic [WIDTH-1:0] priority_mask;
  logic [WIDTH-1:0] masked_request;
  logic             any_masked;

  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      logic [WIDTH-1:0] below;
      below = (WIDTH'(1) << i) - 1'b1;
      priority_mask[i] = |(last_grant & below);
    end
  end

  assign masked_request = request & priority_mask;
  assign any_masked = |masked_request;

  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      logic [WIDTH-1:0] below;
      below = (WIDTH'(1) << i) - 1'b1;
      grant[i] = (masked_request[i] & ~|(masked_request & below))
               | (request[i] & ~any_masked & ~|(request & below));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      last_grant <= '0;
    end else if (|request) begin
      last_grant <= grant;
    end
  end

endmodule
