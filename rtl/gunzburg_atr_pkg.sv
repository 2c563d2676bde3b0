// Gunzburg-ATR sizes and shared types
package gunzburg_atr_pkg;

  // Ring size of one slice
  localparam int SLOTS = 192;
  localparam int WAVE_SLOTS = 32;
  localparam int WAVES = SLOTS / WAVE_SLOTS;
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int WAVE_BITS = $clog2(WAVES);
  localparam int WAVE_COUNT_BITS = $clog2(WAVES + 1);
  localparam int VERTEX_BITS = 5;

  // Line ring and banks
  localparam int LINES = 1024;
  localparam int LINE_BITS = 10;
  localparam int LINE_COUNT_BITS = 11;
  localparam int BANKS = 4;
  localparam int ROW_BITS = 8;
  localparam int DATA_BITS = 128;
  localparam int ATTR_BITS = 3;
  localparam int COUNT_BITS = 6;
  localparam int CREDIT_LINES = 256;
  localparam int MAX_CREDITS = 2;
  localparam int WAVE_LIMIT_MIN = 2;
  localparam int LINE_LIMIT_MIN = 512;

  // Raster side
  localparam int RASTERS = 4;
  localparam int SLICES = 4;
  localparam int SLICE_BITS = 2;
  localparam int PORT_BITS = 2;
  localparam int TAG_BITS = 5;
  localparam int READ_QUEUE_DEPTH = 16;
  localparam int RETIRE_QUEUE_DEPTH = 8;
  localparam int SLICE_READ_QUEUE_DEPTH = 8;
  localparam int RESPONSE_ENTRIES = 16;
  // Response entry pools of a port, one per crossbar edge
  localparam int RESPONSE_POOLS = 2;
  localparam int ENTRY_BITS = $clog2(RESPONSE_ENTRIES);

  // Reset pipeline: every level sees rst_n the same number of cycles after the pin
  localparam int TOP_RESET_STAGES = 4;
  localparam int PARTITION_RESET_STAGES = 2;
  localparam int RESET_STAGES = TOP_RESET_STAGES + PARTITION_RESET_STAGES;

  // Scan
  localparam int SCAN_CHAINS = 8;

  // AXI4-Lite
  localparam int AXI_ADDR_BITS = 12;
  localparam int AXI_DATA_BITS = 32;

endpackage
