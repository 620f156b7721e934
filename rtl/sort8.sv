module sort8 #(
  parameter int WIDTH = 12
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] value [8],
  output logic [WIDTH:0]   middle_sum
);

  logic [WIDTH-1:0] layer1 [8];
  logic [WIDTH-1:0] layer2 [8];
  logic [WIDTH-1:0] stage1 [8];
  logic [WIDTH-1:0] layer3 [6];
  logic [WIDTH-1:0] stage2 [4];
  logic [WIDTH-1:0] position3;
  logic [WIDTH-1:0] position4;

  // layers 1 and 2
  always_comb begin
    layer1[0] = value[0] < value[2] ? value[0] : value[2];
    layer1[2] = value[0] < value[2] ? value[2] : value[0];
    layer1[1] = value[1] < value[3] ? value[1] : value[3];
    layer1[3] = value[1] < value[3] ? value[3] : value[1];
    layer1[4] = value[4] < value[6] ? value[4] : value[6];
    layer1[6] = value[4] < value[6] ? value[6] : value[4];
    layer1[5] = value[5] < value[7] ? value[5] : value[7];
    layer1[7] = value[5] < value[7] ? value[7] : value[5];

    layer2[0] = layer1[0] < layer1[4] ? layer1[0] : layer1[4];
    layer2[4] = layer1[0] < layer1[4] ? layer1[4] : layer1[0];
    layer2[1] = layer1[1] < layer1[5] ? layer1[1] : layer1[5];
    layer2[5] = layer1[1] < layer1[5] ? layer1[5] : layer1[1];
    layer2[2] = layer1[2] < layer1[6] ? layer1[2] : layer1[6];
    layer2[6] = layer1[2] < layer1[6] ? layer1[6] : layer1[2];
    layer2[3] = layer1[3] < layer1[7] ? layer1[3] : layer1[7];
    layer2[7] = layer1[3] < layer1[7] ? layer1[7] : layer1[3];
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      stage1[i] <= layer2[i];
    end
  end

  // layers 3 and 4, kept only where they reach the middle pair
  always_comb begin
    layer3[0] = stage1[0] < stage1[1] ? stage1[1] : stage1[0];
    layer3[1] = stage1[2] < stage1[3] ? stage1[2] : stage1[3];
    layer3[2] = stage1[2] < stage1[3] ? stage1[3] : stage1[2];
    layer3[3] = stage1[4] < stage1[5] ? stage1[4] : stage1[5];
    layer3[4] = stage1[4] < stage1[5] ? stage1[5] : stage1[4];
    layer3[5] = stage1[6] < stage1[7] ? stage1[6] : stage1[7];
  end

  always_ff @(posedge clk) begin
    stage2[0] <= layer3[0];
    stage2[1] <= layer3[2] < layer3[4] ? layer3[2] : layer3[4];
    stage2[2] <= layer3[1] < layer3[3] ? layer3[3] : layer3[1];
    stage2[3] <= layer3[5];
  end

  // layer 5 and the middle pair
  // the last layer's comparator (3,4) only orders the middle pair, so their
  // sum is taken after layer 5 to keep the stage short
  assign position4 = stage2[0] < stage2[2] ? stage2[2] : stage2[0];
  assign position3 = stage2[1] < stage2[3] ? stage2[1] : stage2[3];

  always_ff @(posedge clk) begin
    middle_sum <= position3 + position4;
  end

endmodule
