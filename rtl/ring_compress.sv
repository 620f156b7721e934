module ring_compress #(
  parameter int ROWS = 3,
  parameter int WIDTH = 8,
  parameter int OUTPUT_ROWS = 2
) (
  input  logic [ROWS-1:0][WIDTH-1:0]        rows,
  output logic [OUTPUT_ROWS-1:0][WIDTH-1:0] reduced
);

  function automatic int rows_after(int count, int levels);
    for (int l = 0; l < levels; l++)
      count = count / 3 * 2 + count % 3;
    return count;
  endfunction

  function automatic int levels_for(int count, int target);
    int levels;
    levels = 0;
    while (count > target) begin
      count = count / 3 * 2 + count % 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = levels_for(ROWS, OUTPUT_ROWS);

  // rows are truncated to WIDTH bits, so WIDTH must hold the whole sum
  for (genvar l = 0; l <= LEVELS; l++) begin : g_level
    logic [ROWS-1:0][WIDTH-1:0] value;

    if (l == 0) begin : g_input
      assign value = rows;
    end else begin : g_adder
      localparam int COUNT = rows_after(ROWS, l - 1);
      localparam int GROUPS = COUNT / 3;

      always_comb begin
        value = '0;
        for (int g = 0; g < GROUPS; g++) begin
          value[2 * g] = g_level[l - 1].value[3 * g] ^ g_level[l - 1].value[3 * g + 1] ^ g_level[l - 1].value[3 * g + 2];
          value[2 * g + 1] = ((g_level[l - 1].value[3 * g] & g_level[l - 1].value[3 * g + 1])
                            | (g_level[l - 1].value[3 * g] & g_level[l - 1].value[3 * g + 2])
                            | (g_level[l - 1].value[3 * g + 1] & g_level[l - 1].value[3 * g + 2])) << 1;
        end
        for (int r = 3 * GROUPS; r < COUNT; r++)
          value[r - GROUPS] = g_level[l - 1].value[r];
      end
    end
  end

  assign reduced = g_level[LEVELS].value[OUTPUT_ROWS-1:0];

endmodule
