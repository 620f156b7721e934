localparam int MAC_CHANNELS = 4;
