module recip_rom (
  input  logic [7:0]  index,
  output logic [15:0] value
);

  logic [15:0] entry [256];

  for (genvar j = 0; j < 256; j++) begin : g_entry
    assign entry[j] = 16'((2 ** 24 - 1) / (256 + j));
  end

  assign value = entry[index];

endmodule
