module weight_table
  import sondrio_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 write,
  input  logic [$clog2(TABLE_ENTRIES)-1:0]     write_index,
  input  logic [WEIGHT_BITS-1:0]               write_data,
  input  logic [MAC_CHANNELS-1:0][$clog2(TABLE_ENTRIES)-1:0] read_index,
  output logic [MAC_CHANNELS-1:0][WEIGHT_BITS-1:0] read_weight
);

  // huber table, corner at index 6
  function automatic logic [WEIGHT_BITS-1:0] huber(int index);
    if (index <= 6)
      return WEIGHT_BITS'(32);
    return WEIGHT_BITS'((192 + index / 2) / index);
  endfunction

  logic [WEIGHT_BITS-1:0] weight [TABLE_ENTRIES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < TABLE_ENTRIES; i++)
        weight[i] <= huber(i);
    end else if (write) begin
      weight[write_index] <= write_data;
    end
  end

  for (genvar d = 0; d < MAC_CHANNELS; d++) begin : g_read
    assign read_weight[d] = weight[read_index[d]];
  end

endmodule
