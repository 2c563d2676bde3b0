// AXI4-Lite register file
//
// The AXI4-Lite slave and the configuration registers run on aclk and take one
// write and one read at a time. Occupancy, sticky status and counters run on
// clk in one slice_monitor per slice. A write to one of them raises a pulse for
// one aclk cycle, and the core side acts on its rising edge only, so the write
// lands on exactly one clk edge and an AXI reset, which only clears the pulse,
// never adds one.
module axi_regfile
  import gunzburg_atr_pkg::*;
(
  input  logic                                   aclk,
  input  logic                                   axi_rst_n,
  input  logic                                   clk,
  input  logic [SLICES-1:0]                      core_rst_n,
  input  logic                                   core_rst_early_n,

  // AXI4-Lite
  input  logic                                   s_axi_awvalid,
  output logic                                   s_axi_awready,
  input  logic [AXI_ADDR_BITS-1:0]               s_axi_awaddr,
  input  logic                                   s_axi_wvalid,
  output logic                                   s_axi_wready,
  input  logic [AXI_DATA_BITS-1:0]               s_axi_wdata,
  input  logic [AXI_DATA_BITS/8-1:0]             s_axi_wstrb,
  output logic                                   s_axi_bvalid,
  input  logic                                   s_axi_bready,
  output logic [1:0]                             s_axi_bresp,
  input  logic                                   s_axi_arvalid,
  output logic                                   s_axi_arready,
  input  logic [AXI_ADDR_BITS-1:0]               s_axi_araddr,
  output logic                                   s_axi_rvalid,
  input  logic                                   s_axi_rready,
  output logic [AXI_DATA_BITS-1:0]               s_axi_rdata,
  output logic [1:0]                             s_axi_rresp,

  // configuration to the slices, on aclk
  output logic [SLICES-1:0][WAVE_COUNT_BITS-1:0] limit_waves,
  output logic [SLICES-1:0][LINE_COUNT_BITS-1:0] limit_lines,

  // events and occupancy from the slices, on clk
  input  logic [SLICES-1:0]                      event_valid,
  input  logic [SLICES-1:0]                      event_line_write,
  input  logic [SLICES-1:0]                      event_line_read,
  input  logic [SLICES-1:0]                      event_retire,
  input  logic [SLICES-1:0][WAVE_COUNT_BITS-1:0] event_waves_released,
  input  logic [SLICES-1:0][1:0]                 event_retire_errors,
  input  logic [SLICES-1:0]                      event_read_error,
  input  logic [SLICES-1:0][1:0]                 event_export_error,
  input  logic [SLICES-1:0][WAVE_COUNT_BITS-1:0] status_waves_used,
  input  logic [SLICES-1:0][LINE_COUNT_BITS-1:0] status_lines_used
);

  localparam int STROBE_BITS = AXI_DATA_BITS / 8;
  localparam int WORD_BITS = 6;
  localparam int COUNTERS = 7;

  // Register words in a slice's block
  localparam logic [WORD_BITS-1:0] WORD_WAVE_LIMIT = 6'd0;
  localparam logic [WORD_BITS-1:0] WORD_LINE_LIMIT = 6'd1;
  localparam logic [WORD_BITS-1:0] WORD_WATERMARK = 6'd2;
  localparam logic [WORD_BITS-1:0] WORD_OCCUPANCY = 6'd3;
  localparam logic [WORD_BITS-1:0] WORD_STATUS = 6'd4;
  localparam logic [WORD_BITS-1:0] WORD_FIRST_COUNTER = 6'd5;
  localparam logic [WORD_BITS-1:0] WORD_LAST_COUNTER = WORD_FIRST_COUNTER + WORD_BITS'(COUNTERS - 1);

  localparam logic [AXI_DATA_BITS-1:0] ID_VALUE = {16'h4154, 16'(SLOTS)};

  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;
  localparam logic [1:0] RESPONSE_DECERR = 2'b11;

  typedef enum logic [2:0] {
    TARGET_NONE,
    TARGET_ID,
    TARGET_CORE_STATUS,
    TARGET_CONFIG,
    TARGET_CORE
  } target_t;

  // Address decode: block 0 holds the global registers, block i + 1 slice i
  function automatic target_t target_of(input logic [AXI_ADDR_BITS-1:2] address);
    logic [3:0]           block;
    logic [WORD_BITS-1:0] word;
    block = address[11:8];
    word = address[7:2];
    if (block == 4'd0) begin
      if (word == 6'd0) begin
        return TARGET_ID;
      end
      if (word == 6'd1) begin
        return TARGET_CORE_STATUS;
      end
      return TARGET_NONE;
    end
    if (block > 4'(SLICES)) begin
      return TARGET_NONE;
    end
    if (word < WORD_OCCUPANCY) begin
      return TARGET_CONFIG;
    end
    if (word <= WORD_LAST_COUNTER) begin
      return TARGET_CORE;
    end
    return TARGET_NONE;
  endfunction

  // Byte strobes merged into the present value
  function automatic logic [AXI_DATA_BITS-1:0] merge(
    input logic [AXI_DATA_BITS-1:0] present,
    input logic [AXI_DATA_BITS-1:0] data,
    input logic [STROBE_BITS-1:0]   strobe
  );
    logic [AXI_DATA_BITS-1:0] result;
    for (int b = 0; b < STROBE_BITS; b++) begin
      result[8*b +: 8] = strobe[b] ? data[8*b +: 8] : present[8*b +: 8];
    end
    return result;
  endfunction

  // Bits above a register's field are ignored, and the field is clamped
  // WAVE_LIMIT keeps a 4-bit field at every SLOTS, wider than the count it holds
  localparam int WAVE_FIELD_BITS = 4;

  function automatic logic [WAVE_COUNT_BITS-1:0] clamp_waves(input logic [WAVE_FIELD_BITS-1:0] value);
    if (value < WAVE_FIELD_BITS'(WAVE_LIMIT_MIN)) begin
      return WAVE_COUNT_BITS'(WAVE_LIMIT_MIN);
    end
    if (value > WAVE_FIELD_BITS'(WAVES)) begin
      return WAVE_COUNT_BITS'(WAVES);
    end
    return WAVE_COUNT_BITS'(value);
  endfunction

  function automatic logic [LINE_COUNT_BITS-1:0] clamp_lines(
    input logic [LINE_COUNT_BITS-1:0] value,
    input logic [LINE_COUNT_BITS-1:0] minimum
  );
    if (value < minimum) begin
      return minimum;
    end
    if (value > LINE_COUNT_BITS'(LINES)) begin
      return LINE_COUNT_BITS'(LINES);
    end
    return value;
  endfunction

  logic                                   aw_fire;
  logic                                   w_fire;
  logic                                   ar_fire;
  logic                                   write_address_held;
  logic                                   write_data_held;
  logic                                   address_held_next;
  logic                                   data_held_next;
  logic                                   write_response_next;
  logic                                   write_go;
  logic [AXI_ADDR_BITS-1:2]               write_address;
  logic [AXI_DATA_BITS-1:0]               write_data;
  logic [STROBE_BITS-1:0]                 write_strobe;
  target_t                                write_target;
  logic [SLICE_BITS-1:0]                  write_slice;
  logic [WORD_BITS-1:0]                   write_word;
  logic [1:0]                             write_response;
  logic                                   read_pending;
  logic                                   read_response_next;
  logic [AXI_ADDR_BITS-1:2]               read_address;
  target_t                                read_target;
  logic [SLICE_BITS-1:0]                  read_slice;
  logic [3:0]                             read_index;
  logic [AXI_DATA_BITS-1:0]               read_value;
  logic [1:0]                             read_response;
  logic                                   core_in_reset;
  logic                                   core_go;
  logic                                   core_write;
  logic [SLICES-1:0][COUNTERS-1:0]        counter_write_decode;
  logic [SLICES-1:0][3:0]                 status_write_decode;
  logic [SLICES-1:0][COUNTERS-1:0]        core_counter_write;
  logic [SLICES-1:0][3:0]                 core_status_write;
  logic                                   core_write_seen;
  logic [SLICES-1:0][LINE_COUNT_BITS-1:0] watermark;
  logic [16*SLICES-1:0][AXI_DATA_BITS-1:0] block_words;

  assign aw_fire = s_axi_awvalid & s_axi_awready;
  assign w_fire = s_axi_wvalid & s_axi_wready;
  assign ar_fire = s_axi_arvalid & s_axi_arready;

  // Write channels
  assign write_go = write_address_held & write_data_held;
  assign address_held_next = (write_address_held | aw_fire) & ~write_go;
  assign data_held_next = (write_data_held | w_fire) & ~write_go;
  assign write_response_next = write_go | (s_axi_bvalid & ~s_axi_bready);

  always_ff @(posedge aclk) begin
    if (!axi_rst_n) begin
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= RESPONSE_OKAY;
    end else begin
      write_address_held <= address_held_next;
      write_data_held <= data_held_next;
      s_axi_awready <= ~address_held_next & ~write_response_next;
      s_axi_wready <= ~data_held_next & ~write_response_next;
      s_axi_bvalid <= write_response_next;
      if (write_go) begin
        s_axi_bresp <= write_response;
      end
    end
  end

  always_ff @(posedge aclk) begin
    if (aw_fire) begin
      write_address <= s_axi_awaddr[AXI_ADDR_BITS-1:2];
    end
    if (w_fire) begin
      write_data <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end
  end

  assign write_target = target_of(write_address);
  assign write_slice = write_address[8 +: SLICE_BITS] - SLICE_BITS'(1);
  assign write_word = write_address[7:2];

  // A core-domain write is refused when its strobe would meet the core reset
  always_comb begin
    write_response = RESPONSE_OKAY;
    if (write_target == TARGET_NONE) begin
      write_response = RESPONSE_DECERR;
    end else if (write_target == TARGET_CORE && !core_rst_early_n) begin
      write_response = RESPONSE_SLVERR;
    end
  end

  // Configuration registers
  for (genvar s = 0; s < SLICES; s++) begin : g_config
    logic                       config_write;
    logic [AXI_DATA_BITS-1:0]   present;
    logic [LINE_COUNT_BITS-1:0] merged;

    assign config_write = write_go & (write_target == TARGET_CONFIG) & (write_slice == SLICE_BITS'(s));

    assign present = (write_word == WORD_WAVE_LIMIT) ? AXI_DATA_BITS'(limit_waves[s])
                    : (write_word == WORD_LINE_LIMIT) ? AXI_DATA_BITS'(limit_lines[s])
                    : AXI_DATA_BITS'(watermark[s]);
    assign merged = LINE_COUNT_BITS'(merge(present, write_data, write_strobe));

    always_ff @(posedge aclk) begin
      if (!axi_rst_n) begin
        limit_waves[s] <= WAVE_COUNT_BITS'(WAVES);
        limit_lines[s] <= LINE_COUNT_BITS'(LINES);
        watermark[s] <= LINE_COUNT_BITS'(LINES);
      end else begin
        if (config_write && write_word == WORD_WAVE_LIMIT) begin
          limit_waves[s] <= clamp_waves(merged[WAVE_FIELD_BITS-1:0]);
        end
        if (config_write && write_word == WORD_LINE_LIMIT) begin
          limit_lines[s] <= clamp_lines(merged, LINE_COUNT_BITS'(LINE_LIMIT_MIN));
        end
        if (config_write && write_word == WORD_WATERMARK) begin
          watermark[s] <= clamp_lines(merged, '0);
        end
      end
    end
  end

  // Core-domain write strobe
  // The counter or status bits that a write clears are decoded on aclk, into
  // registers of their own beside core_write. The counters sit by their
  // slices, up to 600 um east of the AXI registers, and the strobe gives them
  // one core cycle; decoded after the register, the path took 750 ps of it.
  assign core_go = write_go & (write_target == TARGET_CORE) & core_rst_early_n;

  for (genvar s = 0; s < SLICES; s++) begin : g_write_decode
    for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
      assign counter_write_decode[s][k] = core_go & (write_slice == SLICE_BITS'(s))
                                          & (write_word == WORD_FIRST_COUNTER + WORD_BITS'(k));
    end
    assign status_write_decode[s] = (core_go && write_slice == SLICE_BITS'(s) && write_word == WORD_STATUS
                                     && write_strobe[0]) ? write_data[3:0] : '0;
  end

  always_ff @(posedge aclk) begin
    if (!axi_rst_n) begin
      core_write <= 1'b0;
      core_counter_write <= '0;
      core_status_write <= '0;
    end else begin
      core_write <= core_go;
      core_counter_write <= counter_write_decode;
      core_status_write <= status_write_decode;
    end
  end

  always_ff @(posedge clk) begin
    core_write_seen <= core_write;
  end

  // Core-domain registers
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic [COUNTERS-1:0]                    counter_clear;
    logic [3:0]                             status_clear;
    logic [WAVE_COUNT_BITS-1:0]             waves_used;
    logic [LINE_COUNT_BITS-1:0]             lines_used;
    logic [3:0]                             status;
    logic [COUNTERS-1:0][AXI_DATA_BITS-1:0] counters;

    // Any write clears a counter, whatever its strobes
    assign counter_clear = core_write_seen ? '0 : core_counter_write[s];
    assign status_clear = core_write_seen ? '0 : core_status_write[s];

    slice_monitor #(
      .COUNTERS (COUNTERS)
    ) u_monitor (
      .clk                  (clk),
      .rst_n                (core_rst_n[s]),
      .event_valid          (event_valid[s]),
      .event_line_write     (event_line_write[s]),
      .event_line_read      (event_line_read[s]),
      .event_retire         (event_retire[s]),
      .event_waves_released (event_waves_released[s]),
      .event_retire_errors  (event_retire_errors[s]),
      .event_read_error     (event_read_error[s]),
      .event_export_error   (event_export_error[s]),
      .status_waves_used    (status_waves_used[s]),
      .status_lines_used    (status_lines_used[s]),
      .watermark            (watermark[s]),
      .counter_clear        (counter_clear),
      .status_clear         (status_clear),
      .waves_used           (waves_used),
      .lines_used           (lines_used),
      .status               (status),
      .counters             (counters)
    );

    // Read view of the block, by word
    localparam int BASE = 16 * s;

    assign block_words[BASE + int'(WORD_WAVE_LIMIT)] = AXI_DATA_BITS'(limit_waves[s]);
    assign block_words[BASE + int'(WORD_LINE_LIMIT)] = AXI_DATA_BITS'(limit_lines[s]);
    assign block_words[BASE + int'(WORD_WATERMARK)] = AXI_DATA_BITS'(watermark[s]);
    assign block_words[BASE + int'(WORD_OCCUPANCY)] = (AXI_DATA_BITS'(waves_used) << 16) | AXI_DATA_BITS'(lines_used);
    assign block_words[BASE + int'(WORD_STATUS)] = AXI_DATA_BITS'(status);

    for (genvar k = 0; k < COUNTERS; k++) begin : g_counter_word
      assign block_words[BASE + int'(WORD_FIRST_COUNTER) + k] = counters[k];
    end

    for (genvar k = int'(WORD_LAST_COUNTER) + 1; k < 16; k++) begin : g_spare_word
      assign block_words[BASE + k] = '0;
    end
  end

  // Read channel
  assign read_response_next = read_pending | (s_axi_rvalid & ~s_axi_rready);

  always_ff @(posedge aclk) begin
    if (!axi_rst_n) begin
      read_pending <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= RESPONSE_OKAY;
    end else begin
      read_pending <= ar_fire;
      s_axi_arready <= ~ar_fire & ~read_response_next;
      s_axi_rvalid <= read_response_next;
      if (read_pending) begin
        s_axi_rresp <= read_response;
      end
    end
  end

  always_ff @(posedge aclk) begin
    if (ar_fire) begin
      read_address <= s_axi_araddr[AXI_ADDR_BITS-1:2];
    end
    if (read_pending) begin
      s_axi_rdata <= read_value;
    end
  end

  assign read_target = target_of(read_address);
  assign read_slice = read_address[8 +: SLICE_BITS] - SLICE_BITS'(1);
  assign read_index = read_address[5:2];

  // The core reset acts on the next clk edge
  assign core_in_reset = ~core_rst_n[0];

  always_comb begin
    read_value = '0;
    read_response = RESPONSE_OKAY;
    case (read_target)
      TARGET_ID: begin
        read_value = ID_VALUE;
      end
      TARGET_CORE_STATUS: begin
        read_value = AXI_DATA_BITS'(core_in_reset);
      end
      TARGET_CONFIG: begin
        read_value = block_words[{read_slice, read_index}];
      end
      TARGET_CORE: begin
        if (core_in_reset) begin
          read_response = RESPONSE_SLVERR;
        end else begin
          read_value = block_words[{read_slice, read_index}];
        end
      end
      default: begin
        read_response = RESPONSE_DECERR;
      end
    endcase
  end

endmodule
