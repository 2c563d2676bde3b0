// Signals at the ports of the Gunzburg-ATR top, shared by the bench module and its sequencer
interface atr_ports;
  import gunzburg_atr_pkg::*;

  // Clocks and resets
  logic clk;
  logic aclk;
  logic rst_n;
  logic aresetn;
  logic scan_enable;
  logic [SCAN_CHAINS-1:0] scan_in;
  wire  [SCAN_CHAINS-1:0] scan_out;

  // Engine export
  logic [SLICES-1:0]      export_alloc_valid;
  logic [2:0]             export_alloc_lines [SLICES];
  logic [SLICES-1:0]      export_valid;
  logic [DATA_BITS-1:0]   export_data [SLICES];
  logic [VERTEX_BITS-1:0] export_vertex [SLICES];
  logic [ATTR_BITS-1:0]   export_attr [SLICES];
  logic [COUNT_BITS-1:0]  export_count [SLICES];
  wire  [SLICES-1:0]      export_ready;
  wire  [SLICES-1:0]      export_credit;
  wire  [WAVE_BITS-1:0]   export_credit_wave [SLICES];

  // Raster reads, responses and retirements
  logic [RASTERS-1:0]     read_valid;
  logic [SLICE_BITS-1:0]  read_slice [RASTERS];
  logic [SLOT_BITS-1:0]   read_slot [RASTERS];
  logic [ATTR_BITS-1:0]   read_attr [RASTERS];
  logic [TAG_BITS-1:0]    read_tag [RASTERS];
  wire  [RASTERS-1:0]     read_ready;
  wire  [RASTERS-1:0]     response_valid;
  wire  [DATA_BITS-1:0]   response_data [RASTERS];
  wire  [TAG_BITS-1:0]    response_tag [RASTERS];
  logic [RASTERS-1:0]     retire_valid;
  logic [SLICE_BITS-1:0]  retire_slice [RASTERS];
  logic [SLOT_BITS-1:0]   retire_slot0 [RASTERS];
  logic [SLOT_BITS-1:0]   retire_slot1 [RASTERS];
  logic [SLOT_BITS-1:0]   retire_slot2 [RASTERS];
  wire  [RASTERS-1:0]     retire_ready;

  // AXI4-Lite
  logic                     s_axi_awvalid;
  wire                      s_axi_awready;
  logic [AXI_ADDR_BITS-1:0] s_axi_awaddr;
  logic                     s_axi_wvalid;
  wire                      s_axi_wready;
  logic [AXI_DATA_BITS-1:0] s_axi_wdata;
  logic [3:0]               s_axi_wstrb;
  wire                      s_axi_bvalid;
  logic                     s_axi_bready;
  wire  [1:0]               s_axi_bresp;
  logic                     s_axi_arvalid;
  wire                      s_axi_arready;
  logic [AXI_ADDR_BITS-1:0] s_axi_araddr;
  wire                      s_axi_rvalid;
  logic                     s_axi_rready;
  wire  [AXI_DATA_BITS-1:0] s_axi_rdata;
  wire  [1:0]               s_axi_rresp;

endinterface
