// Core and AXI reset pipelines
//
// rst_n is sampled at the west edge and carried east through a trunk and one
// branch per partition site, so every partition pin sees it TOP_RESET_STAGES
// cycles after the pin and every top-level flop RESET_STAGES cycles after it.
// The partitions add PARTITION_RESET_STAGES of their own, so the whole block
// enters and leaves reset on one edge. aresetn gets two aclk stages.
module reset_pipe
  import gunzburg_atr_pkg::*;
#(
  parameter int SITES = 5,
  parameter int REGFILE_LEAVES = SLICES
) (
  input  logic                      clk,
  input  logic                      aclk,
  input  logic                      rst_n,
  input  logic                      aresetn,
  output logic [SITES-1:0]          partition_rst_n,
  output logic [SITES-1:0]          site_rst_n,
  output logic [REGFILE_LEAVES-1:0] regfile_rst_n,
  output logic                      regfile_rst_early_n,
  output logic                      axi_rst_n
);

  // Stage 1 at the pin, stage 2 on the trunk, stage 3 splits at each site
  localparam int PARTITION_TAIL = TOP_RESET_STAGES - 3;
  localparam int SITE_TAIL = RESET_STAGES - 3;
  localparam int WEST_TAIL = RESET_STAGES - 4;

  logic                      sampled;
  logic                      trunk;
  logic [SITES-1:0]          site_split;
  logic                      west_split;
  logic [SITES-1:0][PARTITION_TAIL-1:0] partition_tail;
  logic [SITES-1:0][SITE_TAIL-1:0]      site_tail;
  logic [WEST_TAIL-1:0]                 west_tail;
  logic                      axi_sampled;

  // Trunk
  // Every branch and leaf copies the same value, so keep stops synthesis from
  // merging them back into one flop that would drive the whole strip.
  (* keep *)
  always_ff @(posedge clk) begin
    sampled <= rst_n;
    trunk <= sampled;
    west_split <= trunk;
  end

  // Partition sites
  for (genvar s = 0; s < SITES; s++) begin : g_site
    (* keep *)
    always_ff @(posedge clk) begin
      site_split[s] <= trunk;
      partition_tail[s][0] <= site_split[s];
      for (int i = 1; i < PARTITION_TAIL; i++) begin
        partition_tail[s][i] <= partition_tail[s][i-1];
      end
      site_tail[s][0] <= site_split[s];
      for (int i = 1; i < SITE_TAIL; i++) begin
        site_tail[s][i] <= site_tail[s][i-1];
      end
    end

    assign partition_rst_n[s] = partition_tail[s][PARTITION_TAIL-1];
    assign site_rst_n[s] = site_tail[s][SITE_TAIL-1];
  end

  // Register file at the west edge, with its leaves duplicated for fanout
  (* keep *)
  always_ff @(posedge clk) begin
    west_tail[0] <= west_split;
    for (int i = 1; i < WEST_TAIL; i++) begin
      west_tail[i] <= west_tail[i-1];
    end
  end

  for (genvar i = 0; i < REGFILE_LEAVES; i++) begin : g_leaf
    (* keep *)
    always_ff @(posedge clk) begin
      regfile_rst_n[i] <= west_tail[WEST_TAIL-1];
    end
  end

  assign regfile_rst_early_n = west_tail[WEST_TAIL-1];

  // AXI reset
  always_ff @(posedge aclk) begin
    axi_sampled <= aresetn;
    axi_rst_n <= axi_sampled;
  end

endmodule
