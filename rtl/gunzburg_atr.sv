module gunzburg_atr
  import gunzburg_atr_pkg::*;
(
  input  logic                       clk,
  input  logic                       aclk,
  input  logic                       rst_n,
  input  logic                       aresetn,
  input  logic                       scan_enable,
  input  logic [SCAN_CHAINS-1:0]     scan_in,
  output logic [SCAN_CHAINS-1:0]     scan_out,

  // engine 0 export
  input  logic                            export0_alloc_valid,
  input  logic [2:0]                      export0_alloc_lines,
  input  logic                            export0_valid,
  input  logic [DATA_BITS-1:0]            export0_data,
  input  logic [VERTEX_BITS-1:0]          export0_vertex,
  input  logic [ATTR_BITS-1:0]            export0_attr,
  input  logic [COUNT_BITS-1:0]           export0_count,
  output logic                            export0_ready,
  output logic                            export0_credit,
  output logic [WAVE_BITS-1:0]            export0_credit_wave,

  // engine 1 export
  input  logic                            export1_alloc_valid,
  input  logic [2:0]                      export1_alloc_lines,
  input  logic                            export1_valid,
  input  logic [DATA_BITS-1:0]            export1_data,
  input  logic [VERTEX_BITS-1:0]          export1_vertex,
  input  logic [ATTR_BITS-1:0]            export1_attr,
  input  logic [COUNT_BITS-1:0]           export1_count,
  output logic                            export1_ready,
  output logic                            export1_credit,
  output logic [WAVE_BITS-1:0]            export1_credit_wave,

  // engine 2 export
  input  logic                            export2_alloc_valid,
  input  logic [2:0]                      export2_alloc_lines,
  input  logic                            export2_valid,
  input  logic [DATA_BITS-1:0]            export2_data,
  input  logic [VERTEX_BITS-1:0]          export2_vertex,
  input  logic [ATTR_BITS-1:0]            export2_attr,
  input  logic [COUNT_BITS-1:0]           export2_count,
  output logic                            export2_ready,
  output logic                            export2_credit,
  output logic [WAVE_BITS-1:0]            export2_credit_wave,

  // engine 3 export
  input  logic                            export3_alloc_valid,
  input  logic [2:0]                      export3_alloc_lines,
  input  logic                            export3_valid,
  input  logic [DATA_BITS-1:0]            export3_data,
  input  logic [VERTEX_BITS-1:0]          export3_vertex,
  input  logic [ATTR_BITS-1:0]            export3_attr,
  input  logic [COUNT_BITS-1:0]           export3_count,
  output logic                            export3_ready,
  output logic                            export3_credit,
  output logic [WAVE_BITS-1:0]            export3_credit_wave,

  // raster 0 reads, responses and retirements
  input  logic                            raster0_read_valid,
  input  logic [SLICE_BITS-1:0]           raster0_read_slice,
  input  logic [SLOT_BITS-1:0]            raster0_read_slot,
  input  logic [ATTR_BITS-1:0]            raster0_read_attr,
  input  logic [TAG_BITS-1:0]             raster0_read_tag,
  output logic                            raster0_read_ready,
  output logic                            raster0_response_valid,
  output logic [DATA_BITS-1:0]            raster0_response_data,
  output logic [TAG_BITS-1:0]             raster0_response_tag,
  input  logic                            raster0_retire_valid,
  input  logic [SLICE_BITS-1:0]           raster0_retire_slice,
  input  logic [SLOT_BITS-1:0]            raster0_retire_slot0,
  input  logic [SLOT_BITS-1:0]            raster0_retire_slot1,
  input  logic [SLOT_BITS-1:0]            raster0_retire_slot2,
  output logic                            raster0_retire_ready,

  // raster 1 reads, responses and retirements
  input  logic                            raster1_read_valid,
  input  logic [SLICE_BITS-1:0]           raster1_read_slice,
  input  logic [SLOT_BITS-1:0]            raster1_read_slot,
  input  logic [ATTR_BITS-1:0]            raster1_read_attr,
  input  logic [TAG_BITS-1:0]             raster1_read_tag,
  output logic                            raster1_read_ready,
  output logic                            raster1_response_valid,
  output logic [DATA_BITS-1:0]            raster1_response_data,
  output logic [TAG_BITS-1:0]             raster1_response_tag,
  input  logic                            raster1_retire_valid,
  input  logic [SLICE_BITS-1:0]           raster1_retire_slice,
  input  logic [SLOT_BITS-1:0]            raster1_retire_slot0,
  input  logic [SLOT_BITS-1:0]            raster1_retire_slot1,
  input  logic [SLOT_BITS-1:0]            raster1_retire_slot2,
  output logic                            raster1_retire_ready,

  // raster 2 reads, responses and retirements
  input  logic                            raster2_read_valid,
  input  logic [SLICE_BITS-1:0]           raster2_read_slice,
  input  logic [SLOT_BITS-1:0]            raster2_read_slot,
  input  logic [ATTR_BITS-1:0]            raster2_read_attr,
  input  logic [TAG_BITS-1:0]             raster2_read_tag,
  output logic                            raster2_read_ready,
  output logic                            raster2_response_valid,
  output logic [DATA_BITS-1:0]            raster2_response_data,
  output logic [TAG_BITS-1:0]             raster2_response_tag,
  input  logic                            raster2_retire_valid,
  input  logic [SLICE_BITS-1:0]           raster2_retire_slice,
  input  logic [SLOT_BITS-1:0]            raster2_retire_slot0,
  input  logic [SLOT_BITS-1:0]            raster2_retire_slot1,
  input  logic [SLOT_BITS-1:0]            raster2_retire_slot2,
  output logic                            raster2_retire_ready,

  // raster 3 reads, responses and retirements
  input  logic                            raster3_read_valid,
  input  logic [SLICE_BITS-1:0]           raster3_read_slice,
  input  logic [SLOT_BITS-1:0]            raster3_read_slot,
  input  logic [ATTR_BITS-1:0]            raster3_read_attr,
  input  logic [TAG_BITS-1:0]             raster3_read_tag,
  output logic                            raster3_read_ready,
  output logic                            raster3_response_valid,
  output logic [DATA_BITS-1:0]            raster3_response_data,
  output logic [TAG_BITS-1:0]             raster3_response_tag,
  input  logic                            raster3_retire_valid,
  input  logic [SLICE_BITS-1:0]           raster3_retire_slice,
  input  logic [SLOT_BITS-1:0]            raster3_retire_slot0,
  input  logic [SLOT_BITS-1:0]            raster3_retire_slot1,
  input  logic [SLOT_BITS-1:0]            raster3_retire_slot2,
  output logic                            raster3_retire_ready,

  // AXI4-Lite register port
  input  logic                            s_axi_awvalid,
  output logic                            s_axi_awready,
  input  logic [AXI_ADDR_BITS-1:0]        s_axi_awaddr,
  input  logic                            s_axi_wvalid,
  output logic                            s_axi_wready,
  input  logic [AXI_DATA_BITS-1:0]        s_axi_wdata,
  input  logic [AXI_DATA_BITS/8-1:0]      s_axi_wstrb,
  output logic                            s_axi_bvalid,
  input  logic                            s_axi_bready,
  output logic [1:0]                      s_axi_bresp,
  input  logic                            s_axi_arvalid,
  output logic                            s_axi_arready,
  input  logic [AXI_ADDR_BITS-1:0]        s_axi_araddr,
  output logic                            s_axi_rvalid,
  input  logic                            s_axi_rready,
  output logic [AXI_DATA_BITS-1:0]        s_axi_rdata,
  output logic [1:0]                      s_axi_rresp
);

  // Site of every reset leaf and station, west to east
  localparam int SITES = 5;
  localparam int SITE_SLICE0 = 0;
  localparam int SITE_SLICE1 = 1;
  localparam int SITE_CROSSBAR = 2;
  localparam int SITE_SLICE2 = 3;
  localparam int SITE_SLICE3 = 4;

  function automatic int slice_site(input int slice);
    case (slice)
      0: return SITE_SLICE0;
      1: return SITE_SLICE1;
      2: return SITE_SLICE2;
      default: return SITE_SLICE3;
    endcase
  endfunction

  // Raster 3's pins lie nearer slice 3's link edge than slice 2's
  function automatic int raster_site(input int raster);
    case (raster)
      0: return SITE_SLICE0;
      3: return SITE_SLICE3;
      default: return SITE_CROSSBAR;
    endcase
  endfunction

  // Stations on the links to the register file, one per 200 um or so. A
  // station in the west half of its link takes the register file's reset leaf.
  function automatic int config_stages(input int slice);
    case (slice)
      0: return 1;
      3: return 3;
      default: return 2;
    endcase
  endfunction

  // Lines are allocated in blocks of one wave's vertices, so the links carry
  // line limits and occupancy in those blocks and the low bits stay behind
  localparam int BLOCK_SHIFT = $clog2(WAVE_SLOTS);
  localparam int BLOCK_BITS = LINE_COUNT_BITS - BLOCK_SHIFT;
  localparam int CONFIG_BITS = WAVE_COUNT_BITS + BLOCK_BITS;
  localparam int STATUS_BITS = WAVE_COUNT_BITS + BLOCK_BITS;
  localparam int EVENT_BITS = 3 + WAVE_COUNT_BITS + 2 + 1 + 2;

  localparam int READ_BITS = SLOT_BITS + ATTR_BITS + TAG_BITS;
  localparam int RETIRE_BITS = 3 * SLOT_BITS;
  localparam int RESPONSE_BITS = DATA_BITS + TAG_BITS;

  // Resets
  logic [SITES-1:0]  partition_rst_n;
  logic [SITES-1:0]  site_rst_n;
  logic [SLICES-1:0] regfile_rst_n;
  logic              regfile_rst_early_n;
  logic              axi_rst_n;

  reset_pipe #(
    .SITES          (SITES),
    .REGFILE_LEAVES (SLICES)
  ) u_reset_pipe (
    .clk                 (clk),
    .aclk                (aclk),
    .rst_n               (rst_n),
    .aresetn             (aresetn),
    .partition_rst_n     (partition_rst_n),
    .site_rst_n          (site_rst_n),
    .regfile_rst_n       (regfile_rst_n),
    .regfile_rst_early_n (regfile_rst_early_n),
    .axi_rst_n           (axi_rst_n)
  );

  // Raster pins by unit
  logic [RASTERS-1:0]                 pin_read_valid;
  logic [RASTERS-1:0][SLICE_BITS-1:0] pin_read_slice;
  logic [RASTERS-1:0][SLOT_BITS-1:0]  pin_read_slot;
  logic [RASTERS-1:0][ATTR_BITS-1:0]  pin_read_attr;
  logic [RASTERS-1:0][TAG_BITS-1:0]   pin_read_tag;
  logic [RASTERS-1:0]                 pin_read_ready;
  logic [RASTERS-1:0]                 pin_response_valid;
  logic [RASTERS-1:0][DATA_BITS-1:0]  pin_response_data;
  logic [RASTERS-1:0][TAG_BITS-1:0]   pin_response_tag;
  logic [RASTERS-1:0]                 pin_retire_valid;
  logic [RASTERS-1:0][SLICE_BITS-1:0] pin_retire_slice;
  logic [RASTERS-1:0][SLOT_BITS-1:0]  pin_retire_slot0;
  logic [RASTERS-1:0][SLOT_BITS-1:0]  pin_retire_slot1;
  logic [RASTERS-1:0][SLOT_BITS-1:0]  pin_retire_slot2;
  logic [RASTERS-1:0]                 pin_retire_ready;

  assign pin_read_valid = {raster3_read_valid, raster2_read_valid, raster1_read_valid, raster0_read_valid};
  assign pin_read_slice = {raster3_read_slice, raster2_read_slice, raster1_read_slice, raster0_read_slice};
  assign pin_read_slot = {raster3_read_slot, raster2_read_slot, raster1_read_slot, raster0_read_slot};
  assign pin_read_attr = {raster3_read_attr, raster2_read_attr, raster1_read_attr, raster0_read_attr};
  assign pin_read_tag = {raster3_read_tag, raster2_read_tag, raster1_read_tag, raster0_read_tag};
  assign pin_retire_valid = {raster3_retire_valid, raster2_retire_valid, raster1_retire_valid, raster0_retire_valid};
  assign pin_retire_slice = {raster3_retire_slice, raster2_retire_slice, raster1_retire_slice, raster0_retire_slice};
  assign pin_retire_slot0 = {raster3_retire_slot0, raster2_retire_slot0, raster1_retire_slot0, raster0_retire_slot0};
  assign pin_retire_slot1 = {raster3_retire_slot1, raster2_retire_slot1, raster1_retire_slot1, raster0_retire_slot1};
  assign pin_retire_slot2 = {raster3_retire_slot2, raster2_retire_slot2, raster1_retire_slot2, raster0_retire_slot2};

  assign {raster3_read_ready, raster2_read_ready, raster1_read_ready, raster0_read_ready} = pin_read_ready;
  assign {raster3_response_valid, raster2_response_valid, raster1_response_valid, raster0_response_valid} = pin_response_valid;
  assign {raster3_response_data, raster2_response_data, raster1_response_data, raster0_response_data} = pin_response_data;
  assign {raster3_response_tag, raster2_response_tag, raster1_response_tag, raster0_response_tag} = pin_response_tag;
  assign {raster3_retire_ready, raster2_retire_ready, raster1_retire_ready, raster0_retire_ready} = pin_retire_ready;

  // Crossbar raster side
  logic [RASTERS-1:0]                 raster_read_valid;
  logic [RASTERS-1:0][SLICE_BITS-1:0] raster_read_slice;
  logic [RASTERS-1:0][SLOT_BITS-1:0]  raster_read_slot;
  logic [RASTERS-1:0][ATTR_BITS-1:0]  raster_read_attr;
  logic [RASTERS-1:0][TAG_BITS-1:0]   raster_read_tag;
  logic [RASTERS-1:0][SLICES-1:0]     raster_read_credit;
  logic [RASTERS-1:0]                 raster_response_valid;
  logic [RASTERS-1:0][DATA_BITS-1:0]  raster_response_data;
  logic [RASTERS-1:0][TAG_BITS-1:0]   raster_response_tag;
  logic [RASTERS-1:0]                 raster_retire_valid;
  logic [RASTERS-1:0][SLICE_BITS-1:0] raster_retire_slice;
  logic [RASTERS-1:0][SLOT_BITS-1:0]  raster_retire_slot0;
  logic [RASTERS-1:0][SLOT_BITS-1:0]  raster_retire_slot1;
  logic [RASTERS-1:0][SLOT_BITS-1:0]  raster_retire_slot2;
  logic [RASTERS-1:0][SLICES-1:0]     raster_retire_credit;

  // Port stations in the south band
  for (genvar r = 0; r < RASTERS; r++) begin : g_raster
    request_station #(
      .PAYLOAD_BITS (READ_BITS),
      .DEPTH        (READ_QUEUE_DEPTH)
    ) u_read_station (
      .clk           (clk),
      .rst_n         (site_rst_n[raster_site(r)]),
      .scan_enable   (scan_enable),
      .in_valid      (pin_read_valid[r]),
      .in_slice      (pin_read_slice[r]),
      .in_payload    ({pin_read_slot[r], pin_read_attr[r], pin_read_tag[r]}),
      .in_ready      (pin_read_ready[r]),
      .out_valid     (raster_read_valid[r]),
      .out_slice     (raster_read_slice[r]),
      .out_payload   ({raster_read_slot[r], raster_read_attr[r], raster_read_tag[r]}),
      .credit_return (raster_read_credit[r])
    );

    request_station #(
      .PAYLOAD_BITS (RETIRE_BITS),
      .DEPTH        (RETIRE_QUEUE_DEPTH)
    ) u_retire_station (
      .clk           (clk),
      .rst_n         (site_rst_n[raster_site(r)]),
      .scan_enable   (scan_enable),
      .in_valid      (pin_retire_valid[r]),
      .in_slice      (pin_retire_slice[r]),
      .in_payload    ({pin_retire_slot0[r], pin_retire_slot1[r], pin_retire_slot2[r]}),
      .in_ready      (pin_retire_ready[r]),
      .out_valid     (raster_retire_valid[r]),
      .out_slice     (raster_retire_slice[r]),
      .out_payload   ({raster_retire_slot0[r], raster_retire_slot1[r], raster_retire_slot2[r]}),
      .credit_return (raster_retire_credit[r])
    );

    bus_station #(
      .WIDTH (RESPONSE_BITS),
      .GATED (1'b0)
    ) u_response_station (
      .clk         (clk),
      .rst_n       (site_rst_n[raster_site(r)]),
      .scan_enable (scan_enable),
      .in_valid    (raster_response_valid[r]),
      .in_data     ({raster_response_data[r], raster_response_tag[r]}),
      .out_valid   (pin_response_valid[r]),
      .out_data    ({pin_response_data[r], pin_response_tag[r]})
    );
  end

  // Crossbar slice side
  logic [SLICES-1:0]                  slice_read_valid;
  logic [SLICES-1:0][SLOT_BITS-1:0]   slice_read_slot;
  logic [SLICES-1:0][ATTR_BITS-1:0]   slice_read_attr;
  logic [SLICES-1:0][PORT_BITS-1:0]   slice_read_port;
  logic [SLICES-1:0][ENTRY_BITS-1:0]  slice_read_entry;
  logic [SLICES-1:0][ENTRY_BITS-1:0]  slice_entry;

  // Response pools
  // The crossbar reserves a slice's responses in the pool at that slice's edge, so the
  // pool bits of the entry are fixed for each slice. We tie them here, because the
  // crossbar's timing view has no arc for an output that never changes.
  localparam int POOL_INDEX_BITS = $clog2(RESPONSE_ENTRIES / RESPONSE_POOLS);
  localparam int POOL_SLICES = SLICES / RESPONSE_POOLS;

  for (genvar s = 0; s < SLICES; s++) begin : g_pool_entry
    assign slice_entry[s] = {(ENTRY_BITS - POOL_INDEX_BITS)'(s / POOL_SLICES), slice_read_entry[s][POOL_INDEX_BITS-1:0]};
  end
  logic [SLICES-1:0]                  slice_read_credit;
  logic [SLICES-1:0]                  slice_response_valid;
  logic [SLICES-1:0][DATA_BITS-1:0]   slice_response_data;
  logic [SLICES-1:0][PORT_BITS-1:0]   slice_response_port;
  logic [SLICES-1:0][ENTRY_BITS-1:0]  slice_response_entry;
  logic [SLICES-1:0]                  slice_retire_valid;
  logic [SLICES-1:0][SLOT_BITS-1:0]   slice_retire_slot0;
  logic [SLICES-1:0][SLOT_BITS-1:0]   slice_retire_slot1;
  logic [SLICES-1:0][SLOT_BITS-1:0]   slice_retire_slot2;

  // Scan chains: slice 0, slice 1, crossbar, slice 2, slice 3
  logic [SCAN_CHAINS-1:0] scan_slice0;
  logic [SCAN_CHAINS-1:0] scan_slice1;
  logic [SCAN_CHAINS-1:0] scan_crossbar;
  logic [SCAN_CHAINS-1:0] scan_slice2;

  raster_crossbar u_crossbar (
    .clk                   (clk),
    .rst_n                 (partition_rst_n[SITE_CROSSBAR]),
    .scan_enable           (scan_enable),
    .scan_in               (scan_slice1),
    .scan_out              (scan_crossbar),
    .raster_read_valid     (raster_read_valid),
    .raster_read_slice     (raster_read_slice),
    .raster_read_slot      (raster_read_slot),
    .raster_read_attr      (raster_read_attr),
    .raster_read_tag       (raster_read_tag),
    .raster_read_credit    (raster_read_credit),
    .raster_response_valid (raster_response_valid),
    .raster_response_data  (raster_response_data),
    .raster_response_tag   (raster_response_tag),
    .raster_retire_valid   (raster_retire_valid),
    .raster_retire_slice   (raster_retire_slice),
    .raster_retire_slot0   (raster_retire_slot0),
    .raster_retire_slot1   (raster_retire_slot1),
    .raster_retire_slot2   (raster_retire_slot2),
    .raster_retire_credit  (raster_retire_credit),
    .slice_read_valid      (slice_read_valid),
    .slice_read_slot       (slice_read_slot),
    .slice_read_attr       (slice_read_attr),
    .slice_read_port       (slice_read_port),
    .slice_read_entry      (slice_read_entry),
    .slice_read_credit     (slice_read_credit),
    .slice_response_valid  (slice_response_valid),
    .slice_response_data   (slice_response_data),
    .slice_response_port   (slice_response_port),
    .slice_response_entry  (slice_response_entry),
    .slice_retire_valid    (slice_retire_valid),
    .slice_retire_slot0    (slice_retire_slot0),
    .slice_retire_slot1    (slice_retire_slot1),
    .slice_retire_slot2    (slice_retire_slot2)
  );

  // Slice configuration, events and occupancy
  logic [SLICES-1:0][WAVE_COUNT_BITS-1:0] slice_limit_waves;
  logic [SLICES-1:0][LINE_COUNT_BITS-1:0] slice_limit_lines;
  logic [SLICES-1:0][WAVE_COUNT_BITS-1:0] slice_status_waves_used;
  logic [SLICES-1:0][LINE_COUNT_BITS-1:0] slice_status_lines_used;
  logic [SLICES-1:0]                      slice_event_line_write;
  logic [SLICES-1:0]                      slice_event_line_read;
  logic [SLICES-1:0]                      slice_event_retire;
  logic [SLICES-1:0][WAVE_COUNT_BITS-1:0] slice_event_waves_released;
  logic [SLICES-1:0][1:0]                 slice_event_retire_errors;
  logic [SLICES-1:0]                      slice_event_read_error;
  logic [SLICES-1:0][1:0]                 slice_event_export_error;

  ring_slice u_slice0 (
    .clk                  (clk),
    .rst_n                (partition_rst_n[SITE_SLICE0]),
    .scan_enable          (scan_enable),
    .scan_in              (scan_in),
    .scan_out             (scan_slice0),
    .export_alloc_valid   (export0_alloc_valid),
    .export_alloc_lines   (export0_alloc_lines),
    .export_valid         (export0_valid),
    .export_data          (export0_data),
    .export_vertex        (export0_vertex),
    .export_attr          (export0_attr),
    .export_count         (export0_count),
    .export_ready         (export0_ready),
    .export_credit        (export0_credit),
    .export_credit_wave   (export0_credit_wave),
    .read_valid           (slice_read_valid[0]),
    .read_slot            (slice_read_slot[0]),
    .read_attr            (slice_read_attr[0]),
    .read_port            (slice_read_port[0]),
    .read_entry           (slice_entry[0]),
    .read_credit          (slice_read_credit[0]),
    .response_valid       (slice_response_valid[0]),
    .response_data        (slice_response_data[0]),
    .response_port        (slice_response_port[0]),
    .response_entry       (slice_response_entry[0]),
    .retire_valid         (slice_retire_valid[0]),
    .retire_slot0         (slice_retire_slot0[0]),
    .retire_slot1         (slice_retire_slot1[0]),
    .retire_slot2         (slice_retire_slot2[0]),
    .limit_waves          (slice_limit_waves[0]),
    .limit_lines          (slice_limit_lines[0]),
    .status_waves_used    (slice_status_waves_used[0]),
    .status_lines_used    (slice_status_lines_used[0]),
    .event_line_write     (slice_event_line_write[0]),
    .event_line_read      (slice_event_line_read[0]),
    .event_retire         (slice_event_retire[0]),
    .event_waves_released (slice_event_waves_released[0]),
    .event_retire_errors  (slice_event_retire_errors[0]),
    .event_read_error     (slice_event_read_error[0]),
    .event_export_error   (slice_event_export_error[0])
  );

  ring_slice u_slice1 (
    .clk                  (clk),
    .rst_n                (partition_rst_n[SITE_SLICE1]),
    .scan_enable          (scan_enable),
    .scan_in              (scan_slice0),
    .scan_out             (scan_slice1),
    .export_alloc_valid   (export1_alloc_valid),
    .export_alloc_lines   (export1_alloc_lines),
    .export_valid         (export1_valid),
    .export_data          (export1_data),
    .export_vertex        (export1_vertex),
    .export_attr          (export1_attr),
    .export_count         (export1_count),
    .export_ready         (export1_ready),
    .export_credit        (export1_credit),
    .export_credit_wave   (export1_credit_wave),
    .read_valid           (slice_read_valid[1]),
    .read_slot            (slice_read_slot[1]),
    .read_attr            (slice_read_attr[1]),
    .read_port            (slice_read_port[1]),
    .read_entry           (slice_entry[1]),
    .read_credit          (slice_read_credit[1]),
    .response_valid       (slice_response_valid[1]),
    .response_data        (slice_response_data[1]),
    .response_port        (slice_response_port[1]),
    .response_entry       (slice_response_entry[1]),
    .retire_valid         (slice_retire_valid[1]),
    .retire_slot0         (slice_retire_slot0[1]),
    .retire_slot1         (slice_retire_slot1[1]),
    .retire_slot2         (slice_retire_slot2[1]),
    .limit_waves          (slice_limit_waves[1]),
    .limit_lines          (slice_limit_lines[1]),
    .status_waves_used    (slice_status_waves_used[1]),
    .status_lines_used    (slice_status_lines_used[1]),
    .event_line_write     (slice_event_line_write[1]),
    .event_line_read      (slice_event_line_read[1]),
    .event_retire         (slice_event_retire[1]),
    .event_waves_released (slice_event_waves_released[1]),
    .event_retire_errors  (slice_event_retire_errors[1]),
    .event_read_error     (slice_event_read_error[1]),
    .event_export_error   (slice_event_export_error[1])
  );

  ring_slice u_slice2 (
    .clk                  (clk),
    .rst_n                (partition_rst_n[SITE_SLICE2]),
    .scan_enable          (scan_enable),
    .scan_in              (scan_crossbar),
    .scan_out             (scan_slice2),
    .export_alloc_valid   (export2_alloc_valid),
    .export_alloc_lines   (export2_alloc_lines),
    .export_valid         (export2_valid),
    .export_data          (export2_data),
    .export_vertex        (export2_vertex),
    .export_attr          (export2_attr),
    .export_count         (export2_count),
    .export_ready         (export2_ready),
    .export_credit        (export2_credit),
    .export_credit_wave   (export2_credit_wave),
    .read_valid           (slice_read_valid[2]),
    .read_slot            (slice_read_slot[2]),
    .read_attr            (slice_read_attr[2]),
    .read_port            (slice_read_port[2]),
    .read_entry           (slice_entry[2]),
    .read_credit          (slice_read_credit[2]),
    .response_valid       (slice_response_valid[2]),
    .response_data        (slice_response_data[2]),
    .response_port        (slice_response_port[2]),
    .response_entry       (slice_response_entry[2]),
    .retire_valid         (slice_retire_valid[2]),
    .retire_slot0         (slice_retire_slot0[2]),
    .retire_slot1         (slice_retire_slot1[2]),
    .retire_slot2         (slice_retire_slot2[2]),
    .limit_waves          (slice_limit_waves[2]),
    .limit_lines          (slice_limit_lines[2]),
    .status_waves_used    (slice_status_waves_used[2]),
    .status_lines_used    (slice_status_lines_used[2]),
    .event_line_write     (slice_event_line_write[2]),
    .event_line_read      (slice_event_line_read[2]),
    .event_retire         (slice_event_retire[2]),
    .event_waves_released (slice_event_waves_released[2]),
    .event_retire_errors  (slice_event_retire_errors[2]),
    .event_read_error     (slice_event_read_error[2]),
    .event_export_error   (slice_event_export_error[2])
  );

  ring_slice u_slice3 (
    .clk                  (clk),
    .rst_n                (partition_rst_n[SITE_SLICE3]),
    .scan_enable          (scan_enable),
    .scan_in              (scan_slice2),
    .scan_out             (scan_out),
    .export_alloc_valid   (export3_alloc_valid),
    .export_alloc_lines   (export3_alloc_lines),
    .export_valid         (export3_valid),
    .export_data          (export3_data),
    .export_vertex        (export3_vertex),
    .export_attr          (export3_attr),
    .export_count         (export3_count),
    .export_ready         (export3_ready),
    .export_credit        (export3_credit),
    .export_credit_wave   (export3_credit_wave),
    .read_valid           (slice_read_valid[3]),
    .read_slot            (slice_read_slot[3]),
    .read_attr            (slice_read_attr[3]),
    .read_port            (slice_read_port[3]),
    .read_entry           (slice_entry[3]),
    .read_credit          (slice_read_credit[3]),
    .response_valid       (slice_response_valid[3]),
    .response_data        (slice_response_data[3]),
    .response_port        (slice_response_port[3]),
    .response_entry       (slice_response_entry[3]),
    .retire_valid         (slice_retire_valid[3]),
    .retire_slot0         (slice_retire_slot0[3]),
    .retire_slot1         (slice_retire_slot1[3]),
    .retire_slot2         (slice_retire_slot2[3]),
    .limit_waves          (slice_limit_waves[3]),
    .limit_lines          (slice_limit_lines[3]),
    .status_waves_used    (slice_status_waves_used[3]),
    .status_lines_used    (slice_status_lines_used[3]),
    .event_line_write     (slice_event_line_write[3]),
    .event_line_read      (slice_event_line_read[3]),
    .event_retire         (slice_event_retire[3]),
    .event_waves_released (slice_event_waves_released[3]),
    .event_retire_errors  (slice_event_retire_errors[3]),
    .event_read_error     (slice_event_read_error[3]),
    .event_export_error   (slice_event_export_error[3])
  );

  // Register file side of the links
  logic [SLICES-1:0][WAVE_COUNT_BITS-1:0] limit_waves;
  logic [SLICES-1:0][LINE_COUNT_BITS-1:0] limit_lines;
  logic [SLICES-1:0]                      event_valid;
  logic [SLICES-1:0]                      event_line_write;
  logic [SLICES-1:0]                      event_line_read;
  logic [SLICES-1:0]                      event_retire;
  logic [SLICES-1:0][WAVE_COUNT_BITS-1:0] event_waves_released;
  logic [SLICES-1:0][1:0]                 event_retire_errors;
  logic [SLICES-1:0]                      event_read_error;
  logic [SLICES-1:0][1:0]                 event_export_error;
  logic [SLICES-1:0][WAVE_COUNT_BITS-1:0] status_waves_used;
  logic [SLICES-1:0][LINE_COUNT_BITS-1:0] status_lines_used;

  for (genvar s = 0; s < SLICES; s++) begin : g_link
    localparam int STAGES = config_stages(s);

    // Limits out to the slice
    // The limits travel as levels and every stage loads at every edge, so a
    // value that meets a core reset on its way still arrives.
    logic [STAGES:0][CONFIG_BITS-1:0] config_link;

    assign config_link[0] = {limit_waves[s], limit_lines[s][LINE_COUNT_BITS-1:BLOCK_SHIFT]};

    for (genvar j = 0; j < STAGES; j++) begin : g_config
      always_ff @(posedge clk) begin
        config_link[j+1] <= config_link[j];
      end
    end

    assign slice_limit_waves[s] = config_link[STAGES][BLOCK_BITS +: WAVE_COUNT_BITS];
    assign slice_limit_lines[s] = {config_link[STAGES][BLOCK_BITS-1:0], BLOCK_SHIFT'(0)};

    // Events and occupancy back to the register file, with one more station
    // at its end so that the counters start from a local register. The first
    // station's valid is formed from the slice's outputs, so it is not gated.
    logic [STATUS_BITS-1:0]                         status_in;
    logic [EVENT_BITS-1:0]                          events_in;
    logic [STAGES+1:0]                              event_link_valid;
    logic [STAGES+1:0][STATUS_BITS+EVENT_BITS-1:0]  event_link_data;

    assign status_in = {slice_status_waves_used[s], slice_status_lines_used[s][LINE_COUNT_BITS-1:BLOCK_SHIFT]};
    assign events_in = {slice_event_line_write[s], slice_event_line_read[s], slice_event_retire[s],
                        slice_event_waves_released[s], slice_event_retire_errors[s],
                        slice_event_read_error[s], slice_event_export_error[s]};

    // A word moves on an event or when the occupancy differs from the one sent last
    assign event_link_valid[0] = (events_in != '0) | (status_in != event_link_data[1][EVENT_BITS +: STATUS_BITS]);
    assign event_link_data[0] = {status_in, events_in};

    for (genvar j = 0; j < STAGES + 1; j++) begin : g_event
      localparam bit WEST = 2 * j > STAGES;

      bus_station #(
        .WIDTH (STATUS_BITS + EVENT_BITS),
        .GATED (j > 0)
      ) u_station (
        .clk         (clk),
        .rst_n       (WEST ? regfile_rst_n[s] : site_rst_n[slice_site(s)]),
        .scan_enable (scan_enable),
        .in_valid    (event_link_valid[j]),
        .in_data     (event_link_data[j]),
        .out_valid   (event_link_valid[j+1]),
        .out_data    (event_link_data[j+1])
      );
    end

    assign event_valid[s] = event_link_valid[STAGES+1];
    logic [BLOCK_BITS-1:0] status_blocks_used;

    assign status_lines_used[s] = {status_blocks_used, BLOCK_SHIFT'(0)};
    assign {status_waves_used[s], status_blocks_used,
            event_line_write[s], event_line_read[s], event_retire[s],
            event_waves_released[s], event_retire_errors[s],
            event_read_error[s], event_export_error[s]} = event_link_data[STAGES+1];
  end

  // Register file
  axi_regfile u_regfile (
    .aclk                 (aclk),
    .axi_rst_n            (axi_rst_n),
    .clk                  (clk),
    .core_rst_n           (regfile_rst_n),
    .core_rst_early_n     (regfile_rst_early_n),
    .s_axi_awvalid        (s_axi_awvalid),
    .s_axi_awready        (s_axi_awready),
    .s_axi_awaddr         (s_axi_awaddr),
    .s_axi_wvalid         (s_axi_wvalid),
    .s_axi_wready         (s_axi_wready),
    .s_axi_wdata          (s_axi_wdata),
    .s_axi_wstrb          (s_axi_wstrb),
    .s_axi_bvalid         (s_axi_bvalid),
    .s_axi_bready         (s_axi_bready),
    .s_axi_bresp          (s_axi_bresp),
    .s_axi_arvalid        (s_axi_arvalid),
    .s_axi_arready        (s_axi_arready),
    .s_axi_araddr         (s_axi_araddr),
    .s_axi_rvalid         (s_axi_rvalid),
    .s_axi_rready         (s_axi_rready),
    .s_axi_rdata          (s_axi_rdata),
    .s_axi_rresp          (s_axi_rresp),
    .limit_waves          (limit_waves),
    .limit_lines          (limit_lines),
    .event_valid          (event_valid),
    .event_line_write     (event_line_write),
    .event_line_read      (event_line_read),
    .event_retire         (event_retire),
    .event_waves_released (event_waves_released),
    .event_retire_errors  (event_retire_errors),
    .event_read_error     (event_read_error),
    .event_export_error   (event_export_error),
    .status_waves_used    (status_waves_used),
    .status_lines_used    (status_lines_used)
  );

endmodule
