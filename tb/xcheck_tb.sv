// Four-state reset check of the top under Icarus Verilog
`timescale 1ns/1ps

`define XCHECK_ENGINE_PORTS(e) \
    .export``e``_alloc_valid (alloc_valid[e]), \
    .export``e``_alloc_lines (alloc_lines[e]), \
    .export``e``_valid       (export_valid[e]), \
    .export``e``_data        (export_data[e]), \
    .export``e``_vertex      (export_vertex[e]), \
    .export``e``_attr        (export_attr[e]), \
    .export``e``_count       (export_count[e]), \
    .export``e``_ready       (export_ready[e]), \
    .export``e``_credit      (export_credit[e]), \
    .export``e``_credit_wave (credit_wave[e]),

`define XCHECK_RASTER_PORTS(r) \
    .raster``r``_read_valid     (read_valid[r]), \
    .raster``r``_read_slice     (read_slice[r]), \
    .raster``r``_read_slot      (read_slot[r]), \
    .raster``r``_read_attr      (read_attr[r]), \
    .raster``r``_read_tag       (read_tag[r]), \
    .raster``r``_read_ready     (read_ready[r]), \
    .raster``r``_response_valid (response_valid[r]), \
    .raster``r``_response_data  (response_data[r]), \
    .raster``r``_response_tag   (response_tag[r]), \
    .raster``r``_retire_valid   (retire_valid[r]), \
    .raster``r``_retire_slice   (retire_slice[r]), \
    .raster``r``_retire_slot0   (retire_slot0[r]), \
    .raster``r``_retire_slot1   (retire_slot1[r]), \
    .raster``r``_retire_slot2   (retire_slot2[r]), \
    .raster``r``_retire_ready   (retire_ready[r]),

module xcheck_tb;
  import gunzburg_atr_pkg::*;

  localparam int RESET_CYCLES = 24;
  localparam int IDLE_CYCLES = 300;
  localparam int DRAIN_CYCLES = 60;
  localparam int TIMEOUT_CYCLES = 100;
  localparam int READS = 8;
  localparam int REPORT_LIMIT = 20;
  localparam int NAME_LIMIT = 64;

  // Every port shows the reset by this cycle, six cycles of reset pipeline
  // after the first edge plus the output registers and some margin
  localparam int SETTLE_CYCLES = 12;

  // Inputs change just after a rising edge and outputs are sampled just before the next
  localparam realtime DRIVE_DELAY = 0.1;
  localparam realtime SAMPLE_DELAY = 0.8;
  localparam realtime AXI_SAMPLE_DELAY = 1.7;

  // Clocks
  logic clk = 1'b0;
  logic aclk = 1'b0;

  always begin
    #0.455;
    clk = 1'b1;
    aclk = !aclk;
    #0.454;
    clk = 1'b0;
  end

  // Inputs
  logic                       rst_n;
  logic                       aresetn;
  logic                       scan_enable;
  logic [SCAN_CHAINS-1:0]     scan_in;
  logic [SLICES-1:0]          alloc_valid;
  logic [2:0]                 alloc_lines [SLICES];
  logic [SLICES-1:0]          export_valid;
  logic [DATA_BITS-1:0]       export_data [SLICES];
  logic [VERTEX_BITS-1:0]     export_vertex [SLICES];
  logic [ATTR_BITS-1:0]       export_attr [SLICES];
  logic [COUNT_BITS-1:0]      export_count [SLICES];
  logic [RASTERS-1:0]         read_valid;
  logic [SLICE_BITS-1:0]      read_slice [RASTERS];
  logic [SLOT_BITS-1:0]       read_slot [RASTERS];
  logic [ATTR_BITS-1:0]       read_attr [RASTERS];
  logic [TAG_BITS-1:0]        read_tag [RASTERS];
  logic [RASTERS-1:0]         retire_valid;
  logic [SLICE_BITS-1:0]      retire_slice [RASTERS];
  logic [SLOT_BITS-1:0]       retire_slot0 [RASTERS];
  logic [SLOT_BITS-1:0]       retire_slot1 [RASTERS];
  logic [SLOT_BITS-1:0]       retire_slot2 [RASTERS];
  logic                       s_axi_awvalid;
  logic [AXI_ADDR_BITS-1:0]   s_axi_awaddr;
  logic                       s_axi_wvalid;
  logic [AXI_DATA_BITS-1:0]   s_axi_wdata;
  logic [AXI_DATA_BITS/8-1:0] s_axi_wstrb;
  logic                       s_axi_bready;
  logic                       s_axi_arvalid;
  logic [AXI_ADDR_BITS-1:0]   s_axi_araddr;
  logic                       s_axi_rready;

  // Outputs
  wire [SCAN_CHAINS-1:0]      scan_out;
  wire [SLICES-1:0]           export_ready;
  wire [SLICES-1:0]           export_credit;
  wire [WAVE_BITS-1:0]        credit_wave [SLICES];
  wire [RASTERS-1:0]          read_ready;
  wire [RASTERS-1:0]          response_valid;
  wire [DATA_BITS-1:0]        response_data [RASTERS];
  wire [TAG_BITS-1:0]         response_tag [RASTERS];
  wire [RASTERS-1:0]          retire_ready;
  wire                        s_axi_awready;
  wire                        s_axi_wready;
  wire                        s_axi_bvalid;
  wire [1:0]                  s_axi_bresp;
  wire                        s_axi_arready;
  wire                        s_axi_rvalid;
  wire [AXI_DATA_BITS-1:0]    s_axi_rdata;
  wire [1:0]                  s_axi_rresp;

  gunzburg_atr dut (
    .clk         (clk),
    .aclk        (aclk),
    .rst_n       (rst_n),
    .aresetn     (aresetn),
    .scan_enable (scan_enable),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    `XCHECK_ENGINE_PORTS(0)
    `XCHECK_ENGINE_PORTS(1)
    `XCHECK_ENGINE_PORTS(2)
    `XCHECK_ENGINE_PORTS(3)
    `XCHECK_RASTER_PORTS(0)
    `XCHECK_RASTER_PORTS(1)
    `XCHECK_RASTER_PORTS(2)
    `XCHECK_RASTER_PORTS(3)
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp)
  );

  // Tallies
  int    cycle = 0;
  string phase = "reset";
  bit    checking = 1'b0;
  int    samples = 0;
  int    unknowns = 0;
  int    mismatches = 0;
  int    timeouts = 0;
  int    reports = 0;

  function automatic string bit_string(input logic [31:0] value, input int width);
    string text;
    text = "";
    for (int i = width - 1; i >= 0; i--) begin
      if (value[i] === 1'bx) text = {text, "x"};
      else if (value[i] === 1'bz) text = {text, "z"};
      else if (value[i]) text = {text, "1"};
      else text = {text, "0"};
    end
    return text;
  endfunction

  function automatic void report(input string text);
    reports++;
    if (reports <= REPORT_LIMIT) $display("XCHECK %s", text);
    if (reports == REPORT_LIMIT) $display("XCHECK further reports suppressed");
  endfunction

  // Every unknown signal is named once, with the cycle it was first seen in
  string unknown_names [NAME_LIMIT];
  int    unknown_samples [NAME_LIMIT];
  int    unknown_kinds = 0;

  function automatic void expect_known(input string name, input logic [31:0] value, input int width);
    int index;

    samples++;
    if ($isunknown(value)) begin
      unknowns++;
      index = 0;
      while (index < unknown_kinds && unknown_names[index] != name) index++;
      if (index == unknown_kinds && index < NAME_LIMIT) begin
        unknown_names[index] = name;
        unknown_samples[index] = 0;
        unknown_kinds++;
        $display("XCHECK UNKNOWN %s = %s first in cycle %0d (%s)", name, bit_string(value, width), cycle, phase);
      end
      if (index < NAME_LIMIT) unknown_samples[index]++;
    end
  endfunction

  function automatic void expect_value(input string name, input logic [31:0] value, input logic [31:0] expected);
    if (value !== expected) begin
      mismatches++;
      report($sformatf("WRONG %s = 0x%h, expected 0x%h in cycle %0d (%s)", name, value, expected, cycle, phase));
    end
  endfunction

  // Outputs checked every cycle
  // scan_out is left out: it is a scan chain end, not a control output, and
  // the RTL ties it to zero until scan insertion after synthesis.
  task automatic check_outputs;
    for (int e = 0; e < SLICES; e++) begin
      expect_known($sformatf("export%0d_ready", e), export_ready[e], 1);
      expect_known($sformatf("export%0d_credit", e), export_credit[e], 1);
      expect_known($sformatf("export%0d_credit_wave", e), credit_wave[e], WAVE_BITS);
    end
    for (int r = 0; r < RASTERS; r++) begin
      expect_known($sformatf("raster%0d_read_ready", r), read_ready[r], 1);
      expect_known($sformatf("raster%0d_response_valid", r), response_valid[r], 1);
      expect_known($sformatf("raster%0d_retire_ready", r), retire_ready[r], 1);
      if (response_valid[r] === 1'b1) begin
        expect_known($sformatf("raster%0d_response_tag", r), response_tag[r], TAG_BITS);
      end
    end
    expect_known("s_axi_awready", s_axi_awready, 1);
    expect_known("s_axi_wready", s_axi_wready, 1);
    expect_known("s_axi_bvalid", s_axi_bvalid, 1);
    expect_known("s_axi_bresp", s_axi_bresp, 2);
    expect_known("s_axi_arready", s_axi_arready, 1);
    expect_known("s_axi_rvalid", s_axi_rvalid, 1);
    expect_known("s_axi_rresp", s_axi_rresp, 2);
    if (s_axi_rvalid === 1'b1) begin
      expect_known("s_axi_rdata", s_axi_rdata, AXI_DATA_BITS);
    end
  endtask

  // Flops with a synchronous reset behind a clock gate
  // Only the read servers' response registers are built this way. Their
  // values reach the ports only with a response, so we look at them directly
  // to see that the reset opens their gate.
  task automatic check_gated_flops;
    expect_known("u_slice0.u_read_server.response_port", dut.u_slice0.u_read_server.response_port, PORT_BITS);
    expect_known("u_slice0.u_read_server.response_entry", dut.u_slice0.u_read_server.response_entry, ENTRY_BITS);
    expect_known("u_slice1.u_read_server.response_port", dut.u_slice1.u_read_server.response_port, PORT_BITS);
    expect_known("u_slice1.u_read_server.response_entry", dut.u_slice1.u_read_server.response_entry, ENTRY_BITS);
    expect_known("u_slice2.u_read_server.response_port", dut.u_slice2.u_read_server.response_port, PORT_BITS);
    expect_known("u_slice2.u_read_server.response_entry", dut.u_slice2.u_read_server.response_entry, ENTRY_BITS);
    expect_known("u_slice3.u_read_server.response_port", dut.u_slice3.u_read_server.response_port, PORT_BITS);
    expect_known("u_slice3.u_read_server.response_entry", dut.u_slice3.u_read_server.response_entry, ENTRY_BITS);
  endtask

  // Values while both resets are in effect
  task automatic check_reset_values;
    for (int e = 0; e < SLICES; e++) begin
      expect_value($sformatf("export%0d_ready", e), export_ready[e], 0);
      expect_value($sformatf("export%0d_credit", e), export_credit[e], 0);
    end
    for (int r = 0; r < RASTERS; r++) begin
      expect_value($sformatf("raster%0d_read_ready", r), read_ready[r], 0);
      expect_value($sformatf("raster%0d_response_valid", r), response_valid[r], 0);
      expect_value($sformatf("raster%0d_retire_ready", r), retire_ready[r], 0);
    end
    expect_value("s_axi_awready", s_axi_awready, 0);
    expect_value("s_axi_wready", s_axi_wready, 0);
    expect_value("s_axi_bvalid", s_axi_bvalid, 0);
    expect_value("s_axi_arready", s_axi_arready, 0);
    expect_value("s_axi_rvalid", s_axi_rvalid, 0);
  endtask

  // Line contents that each engine exports
  function automatic logic [DATA_BITS-1:0] line_data(input int slice, input int vertex);
    return {4{8'(slice + 1), 8'(vertex), 16'hc35a}};
  endfunction

  // Traffic bookkeeping
  int credits [SLICES];
  int first_credit_wave [SLICES];
  int responses [RASTERS];
  bit exported [SLICES];
  bit retired [RASTERS];

  // Cycle count, checks and monitors
  logic [DATA_BITS-1:0] expected_line;

  always @(posedge clk) begin
    cycle++;
    #(SAMPLE_DELAY);
    if (checking) begin
      check_outputs();
      check_gated_flops();
    end
    if (checking && phase == "reset") begin
      check_reset_values();
    end
    for (int e = 0; e < SLICES; e++) begin
      if (export_credit[e] === 1'b1) begin
        if (credits[e] == 0) first_credit_wave[e] = credit_wave[e];
        credits[e]++;
      end
    end
    for (int r = 0; r < RASTERS; r++) begin
      if (response_valid[r] === 1'b1 && !$isunknown(response_tag[r])) begin
        expected_line = line_data((r + 1) % SLICES, response_tag[r]);
        if (response_data[r] !== expected_line) begin
          mismatches++;
          report($sformatf("WRONG raster%0d_response_data for tag %0d = 0x%h in cycle %0d (%s)",
                           r, response_tag[r], response_data[r], cycle, phase));
        end
        responses[r]++;
      end
    end
  end

  task automatic next_cycle;
    @(posedge clk);
    #(DRIVE_DELAY);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) next_cycle();
  endtask

  function automatic void give_up(input string what);
    timeouts++;
    report($sformatf("TIMEOUT %s in cycle %0d (%s)", what, cycle, phase));
  endfunction

  // Idle inputs
  task automatic drive_idle;
    scan_enable = 1'b0;
    scan_in = '0;
    alloc_valid = '0;
    export_valid = '0;
    read_valid = '0;
    retire_valid = '0;
    for (int e = 0; e < SLICES; e++) begin
      alloc_lines[e] = '0;
      export_data[e] = '0;
      export_vertex[e] = '0;
      export_attr[e] = '0;
      export_count[e] = '0;
    end
    for (int r = 0; r < RASTERS; r++) begin
      read_slice[r] = '0;
      read_slot[r] = '0;
      read_attr[r] = '0;
      read_tag[r] = '0;
      retire_slice[r] = '0;
      retire_slot0[r] = '0;
      retire_slot1[r] = '0;
      retire_slot2[r] = '0;
    end
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b1;
  endtask

  // Engine: one wave of one line per vertex, three vertices used once
  task automatic run_engine(input int e);
    int vertex;
    int waited;

    waited = 0;
    while (credits[e] == 0 && waited < TIMEOUT_CYCLES) begin
      next_cycle();
      waited++;
    end
    if (credits[e] == 0) begin
      give_up($sformatf("credit on engine %0d", e));
      return;
    end

    next_cycle();
    alloc_valid[e] = 1'b1;
    alloc_lines[e] = 3'd0;
    next_cycle();
    alloc_valid[e] = 1'b0;

    vertex = 0;
    waited = 0;
    while (vertex < WAVE_SLOTS && waited < TIMEOUT_CYCLES) begin
      export_valid[e] = 1'b1;
      export_vertex[e] = VERTEX_BITS'(vertex);
      export_attr[e] = '0;
      export_count[e] = (vertex < 3) ? COUNT_BITS'(1) : '0;
      export_data[e] = line_data(e, vertex);
      #(SAMPLE_DELAY - DRIVE_DELAY);
      if (export_ready[e] === 1'b1) vertex++;
      next_cycle();
      waited++;
    end
    export_valid[e] = 1'b0;
    if (vertex < WAVE_SLOTS) begin
      give_up($sformatf("export beats on engine %0d", e));
      return;
    end
    exported[e] = 1'b1;
  endtask

  // Raster r reads the first lines of slice r + 1's wave, then retires its primitive
  task automatic run_raster(input int r);
    int slice;
    int base;
    int tag;
    int waited;

    slice = (r + 1) % SLICES;
    waited = 0;
    while (!exported[slice] && waited < 2 * TIMEOUT_CYCLES) begin
      next_cycle();
      waited++;
    end
    if (!exported[slice]) return;

    // Reads and retirements keep 8 cycles from the last beat
    wait_cycles(16);
    base = WAVE_SLOTS * first_credit_wave[slice];

    tag = 0;
    waited = 0;
    while (tag < READS && waited < TIMEOUT_CYCLES) begin
      read_valid[r] = 1'b1;
      read_slice[r] = SLICE_BITS'(slice);
      read_slot[r] = SLOT_BITS'(base + tag);
      read_attr[r] = '0;
      read_tag[r] = TAG_BITS'(tag);
      #(SAMPLE_DELAY - DRIVE_DELAY);
      if (read_ready[r] === 1'b1) tag++;
      next_cycle();
      waited++;
    end
    read_valid[r] = 1'b0;
    if (tag < READS) begin
      give_up($sformatf("read handshakes on raster %0d", r));
      return;
    end

    waited = 0;
    while (responses[r] < READS && waited < TIMEOUT_CYCLES) begin
      next_cycle();
      waited++;
    end
    if (responses[r] != READS) begin
      give_up($sformatf("responses on raster %0d (%0d of %0d)", r, responses[r], READS));
      return;
    end

    waited = 0;
    retire_valid[r] = 1'b1;
    retire_slice[r] = SLICE_BITS'(slice);
    retire_slot0[r] = SLOT_BITS'(base);
    retire_slot1[r] = SLOT_BITS'(base + 1);
    retire_slot2[r] = SLOT_BITS'(base + 2);
    #(SAMPLE_DELAY - DRIVE_DELAY);
    while (retire_ready[r] !== 1'b1 && waited < TIMEOUT_CYCLES) begin
      next_cycle();
      waited++;
      #(SAMPLE_DELAY - DRIVE_DELAY);
    end
    next_cycle();
    retire_valid[r] = 1'b0;
    if (waited == TIMEOUT_CYCLES) begin
      give_up($sformatf("retirement on raster %0d", r));
      return;
    end
    retired[r] = 1'b1;
  endtask

  // AXI4-Lite
  task automatic next_axi_cycle;
    @(posedge aclk);
    #(DRIVE_DELAY);
  endtask

  task automatic axi_read(input logic [AXI_ADDR_BITS-1:0] address, output logic [AXI_DATA_BITS-1:0] data,
                          output logic [1:0] response);
    int waited;
    bit accepted;
    bit answered;

    data = 'x;
    response = 'x;
    next_axi_cycle();
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    accepted = 1'b0;
    waited = 0;
    while (!accepted && waited < TIMEOUT_CYCLES) begin
      #(AXI_SAMPLE_DELAY - DRIVE_DELAY);
      accepted = (s_axi_arready === 1'b1);
      next_axi_cycle();
      waited++;
    end
    s_axi_arvalid = 1'b0;

    answered = 1'b0;
    while (accepted && !answered && waited < TIMEOUT_CYCLES) begin
      #(AXI_SAMPLE_DELAY - DRIVE_DELAY);
      if (s_axi_rvalid === 1'b1) begin
        answered = 1'b1;
        data = s_axi_rdata;
        response = s_axi_rresp;
      end
      next_axi_cycle();
      waited++;
    end
    if (!answered) give_up($sformatf("AXI read of 0x%h", address));
  endtask

  task automatic axi_write(input logic [AXI_ADDR_BITS-1:0] address, input logic [AXI_DATA_BITS-1:0] data,
                           output logic [1:0] response);
    int waited;
    bit address_done;
    bit data_done;
    bit answered;

    response = 'x;
    next_axi_cycle();
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = '1;
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    while (!(address_done && data_done) && waited < TIMEOUT_CYCLES) begin
      #(AXI_SAMPLE_DELAY - DRIVE_DELAY);
      if (s_axi_awvalid && s_axi_awready === 1'b1) address_done = 1'b1;
      if (s_axi_wvalid && s_axi_wready === 1'b1) data_done = 1'b1;
      next_axi_cycle();
      if (address_done) s_axi_awvalid = 1'b0;
      if (data_done) s_axi_wvalid = 1'b0;
      waited++;
    end

    answered = 1'b0;
    while (address_done && data_done && !answered && waited < TIMEOUT_CYCLES) begin
      #(AXI_SAMPLE_DELAY - DRIVE_DELAY);
      if (s_axi_bvalid === 1'b1) begin
        answered = 1'b1;
        response = s_axi_bresp;
      end
      next_axi_cycle();
      waited++;
    end
    if (!answered) give_up($sformatf("AXI write of 0x%h", address));
  endtask

  task automatic expect_register(input string name, input logic [AXI_ADDR_BITS-1:0] address,
                                 input logic [AXI_DATA_BITS-1:0] expected);
    logic [AXI_DATA_BITS-1:0] data;
    logic [1:0] response;

    axi_read(address, data, response);
    expect_value({name, " response"}, response, 0);
    expect_value(name, data, expected);
  endtask

  task automatic run_registers;
    logic [1:0] response;

    expect_register("ID", 12'h000, 32'h4154_0000 | SLOTS);
    expect_register("CORE_STATUS", 12'h004, 0);
    axi_write(12'h108, 32'd512, response);
    expect_value("WATERMARK write response", response, 0);
    expect_register("WATERMARK of slice 0", 12'h108, 512);
  endtask

  // Counters after the traffic, for every slice
  task automatic run_counters;
    logic [AXI_ADDR_BITS-1:0] base;

    for (int s = 0; s < SLICES; s++) begin
      base = AXI_ADDR_BITS'(12'h100 * (s + 1));
      expect_register($sformatf("LINES_WRITTEN of slice %0d", s), base + 12'h14, WAVE_SLOTS);
      expect_register($sformatf("LINES_READ of slice %0d", s), base + 12'h18, READS);
      expect_register($sformatf("PRIMITIVES_RETIRED of slice %0d", s), base + 12'h1c, 1);
      expect_register($sformatf("WAVES_RELEASED of slice %0d", s), base + 12'h20, 1);
      expect_register($sformatf("RETIRE_ERRORS of slice %0d", s), base + 12'h24, 0);
      expect_register($sformatf("READ_ERRORS of slice %0d", s), base + 12'h28, 0);
      expect_register($sformatf("EXPORT_ERRORS of slice %0d", s), base + 12'h2c, 0);
    end
  endtask

  // Sequence
  initial begin : sequencer
    int checked_from;
    int traffic_done;

    for (int i = 0; i < SLICES; i++) begin
      credits[i] = 0;
      first_credit_wave[i] = 0;
      exported[i] = 1'b0;
    end
    for (int i = 0; i < RASTERS; i++) begin
      responses[i] = 0;
      retired[i] = 1'b0;
    end
    rst_n = 1'b0;
    aresetn = 1'b0;
    drive_idle();

    // Both resets held
    wait_cycles(SETTLE_CYCLES);
    checking = 1'b1;
    checked_from = cycle;
    while (cycle < RESET_CYCLES) next_cycle();

    // Release on an aclk edge
    @(posedge aclk);
    #(DRIVE_DELAY);
    rst_n = 1'b1;
    aresetn = 1'b1;
    phase = "release";
    wait_cycles(RESET_STAGES + 4);

    phase = "idle";
    wait_cycles(IDLE_CYCLES);

    // Traffic: every engine exports, every raster reads and retires, AXI reads and writes
    phase = "traffic";
    fork
      run_engine(0);
      run_engine(1);
      run_engine(2);
      run_engine(3);
      run_raster(0);
      run_raster(1);
      run_raster(2);
      run_raster(3);
      run_registers();
    join
    traffic_done = 1;
    for (int e = 0; e < SLICES; e++) begin
      if (!exported[e]) traffic_done = 0;
    end
    for (int r = 0; r < RASTERS; r++) begin
      if (!retired[r]) traffic_done = 0;
    end
    if (!traffic_done) begin
      give_up("traffic");
    end

    // Counters settle within 16 cycles
    wait_cycles(32);
    run_counters();

    phase = "drain";
    wait_cycles(DRAIN_CYCLES);
    checking = 1'b0;
    for (int r = 0; r < RASTERS; r++) begin
      expect_value($sformatf("responses on raster %0d", r), responses[r], READS);
    end

    $display("XCHECK %0d samples of control outputs and gated reset flops in cycles %0d to %0d",
             samples, checked_from, cycle - 1);
    $display("XCHECK credits seen per engine: %0d %0d %0d %0d, responses per raster: %0d %0d %0d %0d",
             credits[0], credits[1], credits[2], credits[3],
             responses[0], responses[1], responses[2], responses[3]);
    for (int i = 0; i < unknown_kinds; i++) begin
      $display("XCHECK %s unknown in %0d samples", unknown_names[i], unknown_samples[i]);
    end
    if (samples == 0 || unknowns != 0 || mismatches != 0 || timeouts != 0) begin
      $display("XCHECK FAIL: %0d unknown, %0d wrong, %0d timed out", unknowns, mismatches, timeouts);
      $fatal(1);
    end
    $display("XCHECK PASS: no unknown control output after reset");
    $finish;
  end

  // Watchdog
  initial begin
    #(3000 * 0.909);
    $display("XCHECK FAIL: watchdog at cycle %0d (%s)", cycle, phase);
    $fatal(1);
  end

endmodule
