module lane_tag_store
  import sondrio_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        shift,
  input  logic        scan_en,
  input  logic [11:0] column_in,
  input  logic [1:0]  tag_in,
  input  logic        valid_in,
  output logic [11:0] request_column,
  output logic        request_valid,
  output logic        response_first_line,
  output logic [11:0] ring_column,
  output logic [1:0]  ring_tag,
  output logic        ring_valid
);

  // entry i holds a slot for LANE_PERIOD cycles from PIX_OFFSET + 2 +
  // i * LANE_PERIOD after its vector, so the ring entry needs one or two
  // entries beyond TILE_SLOTS, and the request is read a cycle before its port
  localparam int REQUEST = (SCALE_REQUEST_OFFSET - 1 - PIX_OFFSET - 2) / LANE_PERIOD;
  localparam int RESPONSE = (SCALE_RESPONSE_OFFSET - PIX_OFFSET - 2) / LANE_PERIOD;
  localparam int DEPTH = (RING_INPUT_OFFSET - PIX_OFFSET - 2) / LANE_PERIOD + 1;

  logic        gated_clk;
  logic [11:0] column [DEPTH];
  logic [1:0]  tag [DEPTH];
  logic [DEPTH-1:0] valid;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (shift),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    column[0] <= column_in;
    tag[0] <= tag_in;
    for (int i = 1; i < DEPTH; i++) begin
      column[i] <= column[i-1];
      tag[i] <= tag[i-1];
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[DEPTH-2:0], valid_in};
    end
  end

  assign request_column = column[REQUEST];
  assign request_valid = valid[REQUEST];
  assign response_first_line = tag[RESPONSE][0];
  assign ring_column = column[DEPTH-1];
  assign ring_tag = tag[DEPTH-1];
  assign ring_valid = valid[DEPTH-1];

endmodule
