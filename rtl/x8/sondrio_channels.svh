localparam int MAC_CHANNELS = 8;
