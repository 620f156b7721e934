package sondrio_pkg;

  // channel count of the build, 8 or 4
  `include "sondrio_channels.svh"

  localparam int DIES = 8;
  localparam int SAMPLE_BITS = 12;
  localparam int COLUMN_BITS = 12;
  localparam int WEIGHT_BITS = 6;
  localparam int TABLE_ENTRIES = 32;
  localparam int LANES = 4;

  // scan chains, at most about 1,700 flip-flops each
  localparam int LANE_SCAN_CHAINS = 5;
  localparam int SCAN_CHAINS = LANES * LANE_SCAN_CHAINS + 2;

  // slots, cycles
  localparam int SLOT_LENGTH = 8 / MAC_CHANNELS;
  localparam int LANE_PERIOD = LANES * SLOT_LENGTH;
  localparam int TILE_SLOTS = 256;
  localparam int TILE_DELAY = TILE_SLOTS * LANE_PERIOD;
  localparam int RING_LATENCY = MAC_CHANNELS == 4 ? 40 : 35;

  // cycle after the vector on dv_
  localparam int PIX_OFFSET = 2;
  localparam int SCALE_REQUEST_OFFSET = MAC_CHANNELS == 4 ? 2042 : 1019;
  localparam int MAP_READ_OFFSET = SCALE_REQUEST_OFFSET + 1;
  localparam int SCALE_RESPONSE_OFFSET = SCALE_REQUEST_OFFSET + 4;
  localparam int RING_INPUT_OFFSET = PIX_OFFSET + 1 + TILE_DELAY + 5;
  localparam int RING_OUTPUT_OFFSET = RING_INPUT_OFFSET + RING_LATENCY;
  localparam int LANE_OUTPUT_OFFSET = RING_OUTPUT_OFFSET + 6;
  localparam int MAP_WRITE_OFFSET = LANE_OUTPUT_OFFSET + 1;
  localparam int LATENCY = LANE_OUTPUT_OFFSET + 2;
  localparam int INFLIGHT_DISTANCE = MAP_WRITE_OFFSET - MAP_READ_OFFSET;

  localparam logic [31:0] ID_VALUE = 32'h5D0F_0000 | MAC_CHANNELS;
  localparam logic [31:0] IDCODE_VALUE = 32'h15D0_F001;

endpackage
