module raster_crossbar
  import gunzburg_atr_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_enable,
  input  logic [SCAN_CHAINS-1:0]                 scan_in,
  output logic [SCAN_CHAINS-1:0]                 scan_out,

  // raster read requests, one lane per raster unit, from the port stations
  input  logic [RASTERS-1:0]                     raster_read_valid,
  input  logic [RASTERS-1:0][SLICE_BITS-1:0]     raster_read_slice,
  input  logic [RASTERS-1:0][SLOT_BITS-1:0]      raster_read_slot,
  input  logic [RASTERS-1:0][ATTR_BITS-1:0]      raster_read_attr,
  input  logic [RASTERS-1:0][TAG_BITS-1:0]       raster_read_tag,
  output logic [RASTERS-1:0][SLICES-1:0]         raster_read_credit,

  // raster responses, to the port stations
  output logic [RASTERS-1:0]                     raster_response_valid,
  output logic [RASTERS-1:0][DATA_BITS-1:0]      raster_response_data,
  output logic [RASTERS-1:0][TAG_BITS-1:0]       raster_response_tag,

  // raster retirements, from the port stations
  input  logic [RASTERS-1:0]                     raster_retire_valid,
  input  logic [RASTERS-1:0][SLICE_BITS-1:0]     raster_retire_slice,
  input  logic [RASTERS-1:0][SLOT_BITS-1:0]      raster_retire_slot0,
  input  logic [RASTERS-1:0][SLOT_BITS-1:0]      raster_retire_slot1,
  input  logic [RASTERS-1:0][SLOT_BITS-1:0]      raster_retire_slot2,
  output logic [RASTERS-1:0][SLICES-1:0]         raster_retire_credit,

  // reads to the slices
  output logic [SLICES-1:0]                      slice_read_valid,
  output logic [SLICES-1:0][SLOT_BITS-1:0]       slice_read_slot,
  output logic [SLICES-1:0][ATTR_BITS-1:0]       slice_read_attr,
  output logic [SLICES-1:0][PORT_BITS-1:0]       slice_read_port,
  output logic [SLICES-1:0][ENTRY_BITS-1:0]      slice_read_entry,
  input  logic [SLICES-1:0]                      slice_read_credit,

  // responses from the slices
  input  logic [SLICES-1:0]                      slice_response_valid,
  input  logic [SLICES-1:0][DATA_BITS-1:0]       slice_response_data,
  input  logic [SLICES-1:0][PORT_BITS-1:0]       slice_response_port,
  input  logic [SLICES-1:0][ENTRY_BITS-1:0]      slice_response_entry,

  // retirements to the slices
  output logic [SLICES-1:0]                      slice_retire_valid,
  output logic [SLICES-1:0][SLOT_BITS-1:0]       slice_retire_slot0,
  output logic [SLICES-1:0][SLOT_BITS-1:0]       slice_retire_slot1,
  output logic [SLICES-1:0][SLOT_BITS-1:0]       slice_retire_slot2
);

  // Reset tree
  // rst_n passes exactly PARTITION_RESET_STAGES registers here, the root stages
  // and then one leaf per unit, so that every level enters and leaves reset in
  // the same cycle. The leaves copy one value, so keep stops synthesis from
  // merging them back into one flop.
  localparam int RESET_LEAVES = 3;

  logic [PARTITION_RESET_STAGES-2:0]  reset_root;
  logic [RESET_LEAVES-1:0]            reset_leaf;

  always_ff @(posedge clk) begin
    reset_root <= (PARTITION_RESET_STAGES - 1)'({reset_root, ~rst_n});
  end

  for (genvar i = 0; i < RESET_LEAVES; i++) begin : g_reset_leaf
    (* keep *)
    always_ff @(posedge clk) begin
      reset_leaf[i] <= reset_root[PARTITION_RESET_STAGES - 2];
    end
  end

  // Reads
  logic [SLICES-1:0][TAG_BITS-1:0]     reserve_tag;
  logic [RASTERS-1:0]                  release_valid;
  logic [RASTERS-1:0][ENTRY_BITS-1:0]  release_entry;

  read_router u_read_router (
    .clk                (clk),
    .reset              (reset_leaf[0]),
    .scan_enable        (scan_enable),
    .raster_read_valid  (raster_read_valid),
    .raster_read_slice  (raster_read_slice),
    .raster_read_slot   (raster_read_slot),
    .raster_read_attr   (raster_read_attr),
    .raster_read_tag    (raster_read_tag),
    .raster_read_credit (raster_read_credit),
    .slice_read_valid   (slice_read_valid),
    .slice_read_slot    (slice_read_slot),
    .slice_read_attr    (slice_read_attr),
    .slice_read_port    (slice_read_port),
    .slice_read_entry   (slice_read_entry),
    .slice_read_tag     (reserve_tag),
    .slice_read_credit  (slice_read_credit),
    .release_valid      (release_valid),
    .release_entry      (release_entry)
  );

  // Responses
  response_router u_response_router (
    .clk                   (clk),
    .reset                 (reset_leaf[1]),
    .scan_enable           (scan_enable),
    .reserve_valid         (slice_read_valid),
    .reserve_port          (slice_read_port),
    .reserve_entry         (slice_read_entry),
    .reserve_tag           (reserve_tag),
    .slice_response_valid  (slice_response_valid),
    .slice_response_data   (slice_response_data),
    .slice_response_port   (slice_response_port),
    .slice_response_entry  (slice_response_entry),
    .raster_response_valid (raster_response_valid),
    .raster_response_data  (raster_response_data),
    .raster_response_tag   (raster_response_tag),
    .release_valid         (release_valid),
    .release_entry         (release_entry)
  );

  // Retirements
  retire_router u_retire_router (
    .clk                  (clk),
    .reset                (reset_leaf[2]),
    .scan_enable          (scan_enable),
    .raster_retire_valid  (raster_retire_valid),
    .raster_retire_slice  (raster_retire_slice),
    .raster_retire_slot0  (raster_retire_slot0),
    .raster_retire_slot1  (raster_retire_slot1),
    .raster_retire_slot2  (raster_retire_slot2),
    .raster_retire_credit (raster_retire_credit),
    .slice_retire_valid   (slice_retire_valid),
    .slice_retire_slot0   (slice_retire_slot0),
    .slice_retire_slot1   (slice_retire_slot1),
    .slice_retire_slot2   (slice_retire_slot2)
  );

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
