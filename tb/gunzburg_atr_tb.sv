// Gunzburg-ATR top-level self-checking testbench
`timescale 1ns/1ps

`define ATR_ENGINE_PORTS(e) \
    .export``e``_alloc_valid (ports.export_alloc_valid[e]), \
    .export``e``_alloc_lines (ports.export_alloc_lines[e]), \
    .export``e``_valid       (ports.export_valid[e]), \
    .export``e``_data        (ports.export_data[e]), \
    .export``e``_vertex      (ports.export_vertex[e]), \
    .export``e``_attr        (ports.export_attr[e]), \
    .export``e``_count       (ports.export_count[e]), \
    .export``e``_ready       (ports.export_ready[e]), \
    .export``e``_credit      (ports.export_credit[e]), \
    .export``e``_credit_wave (ports.export_credit_wave[e]),

`define ATR_RASTER_PORTS(r) \
    .raster``r``_read_valid     (ports.read_valid[r]), \
    .raster``r``_read_slice     (ports.read_slice[r]), \
    .raster``r``_read_slot      (ports.read_slot[r]), \
    .raster``r``_read_attr      (ports.read_attr[r]), \
    .raster``r``_read_tag       (ports.read_tag[r]), \
    .raster``r``_read_ready     (ports.read_ready[r]), \
    .raster``r``_response_valid (ports.response_valid[r]), \
    .raster``r``_response_data  (ports.response_data[r]), \
    .raster``r``_response_tag   (ports.response_tag[r]), \
    .raster``r``_retire_valid   (ports.retire_valid[r]), \
    .raster``r``_retire_slice   (ports.retire_slice[r]), \
    .raster``r``_retire_slot0   (ports.retire_slot0[r]), \
    .raster``r``_retire_slot1   (ports.retire_slot1[r]), \
    .raster``r``_retire_slot2   (ports.retire_slot2[r]), \
    .raster``r``_retire_ready   (ports.retire_ready[r]),

module gunzburg_atr_tb;
  import gunzburg_atr_pkg::*;
  import atr_bench_pkg::*;

  atr_ports ports ();

  gunzburg_atr dut (
    .clk         (ports.clk),
    .aclk        (ports.aclk),
    .rst_n       (ports.rst_n),
    .aresetn     (ports.aresetn),
    .scan_enable (ports.scan_enable),
    .scan_in     (ports.scan_in),
    .scan_out    (ports.scan_out),
    `ATR_ENGINE_PORTS(0)
    `ATR_ENGINE_PORTS(1)
    `ATR_ENGINE_PORTS(2)
    `ATR_ENGINE_PORTS(3)
    `ATR_RASTER_PORTS(0)
    `ATR_RASTER_PORTS(1)
    `ATR_RASTER_PORTS(2)
    `ATR_RASTER_PORTS(3)
    .s_axi_awvalid (ports.s_axi_awvalid),
    .s_axi_awready (ports.s_axi_awready),
    .s_axi_awaddr  (ports.s_axi_awaddr),
    .s_axi_wvalid  (ports.s_axi_wvalid),
    .s_axi_wready  (ports.s_axi_wready),
    .s_axi_wdata   (ports.s_axi_wdata),
    .s_axi_wstrb   (ports.s_axi_wstrb),
    .s_axi_bvalid  (ports.s_axi_bvalid),
    .s_axi_bready  (ports.s_axi_bready),
    .s_axi_bresp   (ports.s_axi_bresp),
    .s_axi_arvalid (ports.s_axi_arvalid),
    .s_axi_arready (ports.s_axi_arready),
    .s_axi_araddr  (ports.s_axi_araddr),
    .s_axi_rvalid  (ports.s_axi_rvalid),
    .s_axi_rready  (ports.s_axi_rready),
    .s_axi_rdata   (ports.s_axi_rdata),
    .s_axi_rresp   (ports.s_axi_rresp)
  );

  atr_bench bench;
  real period_ns;
  int period_ps;
  bit bench_started = 1'b0;

  // Clocks: aclk rises with every other clk rising edge
  initial begin
    ports.clk = 1'b0;
    ports.aclk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.909;
    period_ps = int'(period_ns * 1000.0);
    forever begin
      #(real'(period_ps - period_ps / 2) / 1000.0);
      ports.clk = 1'b1;
      ports.aclk = !ports.aclk;
      #(real'(period_ps / 2) / 1000.0);
      ports.clk = 1'b0;
    end
  end

  // Inputs change just after the rising edge, outputs are sampled just before the next
  always begin
    @(posedge ports.clk);
    if (bench_started) begin
      #(real'(period_ps / 8) / 1000.0);
      bench.drive();
      #(real'(period_ps * 3 / 4) / 1000.0);
      bench.observe();
      bench.end_cycle();
    end
  end

  initial begin : sequencer
    bench = new(ports);
    // cycle 0 starts with an aclk rising edge
    @(negedge ports.aclk);
    @(negedge ports.clk);
    bench_started = 1;
    bench.main();
  end

endmodule
