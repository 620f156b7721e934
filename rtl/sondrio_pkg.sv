package sondrio_pkg;

  // channel count, 8 or 4
  localparam int MAC_CHANNELS = 8;

  localparam int DIES = 8;
  localparam int SAMPLE_BITS = 12;
  localparam int COLUMN_BITS = 12;
  localparam int WEIGHT_BITS = 6;
  localparam int TABLE_ENTRIES = 32;
  localparam int LANES = 4;

  // vector in, result out
  localparam int LATENCY = 1075;

  localparam logic [31:0] ID_VALUE = 32'h5D0F_0000 | MAC_CHANNELS;
  localparam logic [31:0] IDCODE_VALUE = 32'h15D0_F001;

endpackage
