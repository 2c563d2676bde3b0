// Gunzburg-ATR top-level self-checking testbench
`timescale 1ns/1ps

`define ATR_ENGINE_PORTS(e) \
    .export``e``_alloc_valid (inputs.export_alloc_valid[e]), \
    .export``e``_alloc_lines (inputs.export_alloc_lines[e]), \
    .export``e``_valid       (inputs.export_valid[e]), \
    .export``e``_data        (inputs.export_data[e]), \
    .export``e``_vertex      (inputs.export_vertex[e]), \
    .export``e``_attr        (inputs.export_attr[e]), \
    .export``e``_count       (inputs.export_count[e]), \
    .export``e``_ready       (outputs.export_ready[e]), \
    .export``e``_credit      (outputs.export_credit[e]), \
    .export``e``_credit_wave (outputs.export_credit_wave[e]),

`define ATR_RASTER_PORTS(r) \
    .raster``r``_read_valid     (inputs.read_valid[r]), \
    .raster``r``_read_slice     (inputs.read_slice[r]), \
    .raster``r``_read_slot      (inputs.read_slot[r]), \
    .raster``r``_read_attr      (inputs.read_attr[r]), \
    .raster``r``_read_tag       (inputs.read_tag[r]), \
    .raster``r``_read_ready     (outputs.read_ready[r]), \
    .raster``r``_response_valid (outputs.response_valid[r]), \
    .raster``r``_response_data  (outputs.response_data[r]), \
    .raster``r``_response_tag   (outputs.response_tag[r]), \
    .raster``r``_retire_valid   (inputs.retire_valid[r]), \
    .raster``r``_retire_slice   (inputs.retire_slice[r]), \
    .raster``r``_retire_slot0   (inputs.retire_slot0[r]), \
    .raster``r``_retire_slot1   (inputs.retire_slot1[r]), \
    .raster``r``_retire_slot2   (inputs.retire_slot2[r]), \
    .raster``r``_retire_ready   (outputs.retire_ready[r]),

module gunzburg_atr_tb;
  import gunzburg_atr_pkg::*;
  import atr_ports_pkg::*;
  import atr_bench_pkg::*;

  logic clk;
  logic aclk;
  atr_inputs_t inputs;
  wire atr_outputs_t outputs;

  gunzburg_atr dut (
    .clk         (clk),
    .aclk        (aclk),
    .rst_n       (inputs.rst_n),
    .aresetn     (inputs.aresetn),
    .scan_enable (inputs.scan_enable),
    .scan_in     (inputs.scan_in),
    .scan_out    (outputs.scan_out),
    `ATR_ENGINE_PORTS(0)
    `ATR_ENGINE_PORTS(1)
    `ATR_ENGINE_PORTS(2)
    `ATR_ENGINE_PORTS(3)
    `ATR_RASTER_PORTS(0)
    `ATR_RASTER_PORTS(1)
    `ATR_RASTER_PORTS(2)
    `ATR_RASTER_PORTS(3)
    .s_axi_awvalid (inputs.s_axi_awvalid),
    .s_axi_awready (outputs.s_axi_awready),
    .s_axi_awaddr  (inputs.s_axi_awaddr),
    .s_axi_wvalid  (inputs.s_axi_wvalid),
    .s_axi_wready  (outputs.s_axi_wready),
    .s_axi_wdata   (inputs.s_axi_wdata),
    .s_axi_wstrb   (inputs.s_axi_wstrb),
    .s_axi_bvalid  (outputs.s_axi_bvalid),
    .s_axi_bready  (inputs.s_axi_bready),
    .s_axi_bresp   (outputs.s_axi_bresp),
    .s_axi_arvalid (inputs.s_axi_arvalid),
    .s_axi_arready (outputs.s_axi_arready),
    .s_axi_araddr  (inputs.s_axi_araddr),
    .s_axi_rvalid  (outputs.s_axi_rvalid),
    .s_axi_rready  (inputs.s_axi_rready),
    .s_axi_rdata   (outputs.s_axi_rdata),
    .s_axi_rresp   (outputs.s_axi_rresp)
  );

  atr_bench bench;
  real period_ns;
  int period_ps;
  bit bench_started = 1'b0;

  // Clocks: aclk rises with every other clk rising edge
  initial begin
    clk = 1'b0;
    aclk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.909;
    period_ps = int'(period_ns * 1000.0);
    forever begin
      #(real'(period_ps - period_ps / 2) / 1000.0);
      clk = 1'b1;
      aclk = !aclk;
      #(real'(period_ps / 2) / 1000.0);
      clk = 1'b0;
    end
  end

  // Inputs change just after the rising edge, outputs are sampled just before the next
  always begin
    @(posedge clk);
    if (bench_started) begin
      #(real'(period_ps / 8) / 1000.0);
      bench.aclk = aclk;
      bench.drive();
      inputs = bench.driven;
      #(real'(period_ps * 3 / 4) / 1000.0);
      bench.sampled = outputs;
      bench.observe();
      bench.end_cycle();
    end
  end

  initial begin : sequencer
    bench = new();
    inputs = bench.driven;
    // cycle 0 starts with an aclk rising edge
    @(negedge aclk);
    @(negedge clk);
    bench_started = 1;
    bench.main();
  end

endmodule
