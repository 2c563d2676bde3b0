// Values at the ports of the Gunzburg-ATR top, as the bench drives and samples them
package atr_ports_pkg;
  import gunzburg_atr_pkg::*;

  typedef struct packed {
    logic rst_n;
    logic aresetn;
    logic scan_enable;
    logic [SCAN_CHAINS-1:0] scan_in;
    logic [SLICES-1:0] export_alloc_valid;
    logic [SLICES-1:0][2:0] export_alloc_lines;
    logic [SLICES-1:0] export_valid;
    logic [SLICES-1:0][DATA_BITS-1:0] export_data;
    logic [SLICES-1:0][VERTEX_BITS-1:0] export_vertex;
    logic [SLICES-1:0][ATTR_BITS-1:0] export_attr;
    logic [SLICES-1:0][COUNT_BITS-1:0] export_count;
    logic [RASTERS-1:0] read_valid;
    logic [RASTERS-1:0][SLICE_BITS-1:0] read_slice;
    logic [RASTERS-1:0][SLOT_BITS-1:0] read_slot;
    logic [RASTERS-1:0][ATTR_BITS-1:0] read_attr;
    logic [RASTERS-1:0][TAG_BITS-1:0] read_tag;
    logic [RASTERS-1:0] retire_valid;
    logic [RASTERS-1:0][SLICE_BITS-1:0] retire_slice;
    logic [RASTERS-1:0][SLOT_BITS-1:0] retire_slot0;
    logic [RASTERS-1:0][SLOT_BITS-1:0] retire_slot1;
    logic [RASTERS-1:0][SLOT_BITS-1:0] retire_slot2;
    logic s_axi_awvalid;
    logic [AXI_ADDR_BITS-1:0] s_axi_awaddr;
    logic s_axi_wvalid;
    logic [AXI_DATA_BITS-1:0] s_axi_wdata;
    logic [3:0] s_axi_wstrb;
    logic s_axi_bready;
    logic s_axi_arvalid;
    logic [AXI_ADDR_BITS-1:0] s_axi_araddr;
    logic s_axi_rready;
  } atr_inputs_t;

  typedef struct packed {
    logic [SCAN_CHAINS-1:0] scan_out;
    logic [SLICES-1:0] export_ready;
    logic [SLICES-1:0] export_credit;
    logic [SLICES-1:0][WAVE_BITS-1:0] export_credit_wave;
    logic [RASTERS-1:0] read_ready;
    logic [RASTERS-1:0] response_valid;
    logic [RASTERS-1:0][DATA_BITS-1:0] response_data;
    logic [RASTERS-1:0][TAG_BITS-1:0] response_tag;
    logic [RASTERS-1:0] retire_ready;
    logic s_axi_awready;
    logic s_axi_wready;
    logic s_axi_bvalid;
    logic [1:0] s_axi_bresp;
    logic s_axi_arready;
    logic s_axi_rvalid;
    logic [AXI_DATA_BITS-1:0] s_axi_rdata;
    logic [1:0] s_axi_rresp;
  } atr_outputs_t;

endpackage
