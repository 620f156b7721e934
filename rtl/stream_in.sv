module stream_in
  import sondrio_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,

  input  logic                                    dv_valid,
  input  logic [DIES*SAMPLE_BITS-1:0]             dv_sample,
  input  logic [COLUMN_BITS-1:0]                  dv_column,
  input  logic [1:0]                              dv_tag,

  output logic                                    vector_accepted,
  output logic                                    vector_dropped,

  output logic [LANES-1:0]                        pix_slot,
  output logic [LANES-1:0]                        pix_valid,
  output logic [LANES-1:0][DIES*SAMPLE_BITS-1:0]  pix_sample,
  output logic [LANES-1:0][COLUMN_BITS-1:0]       pix_column,
  output logic [LANES-1:0][1:0]                   pix_tag
);

  localparam int POSITION_BITS = $clog2(LANE_PERIOD);
  localparam logic [POSITION_BITS-1:0] SLOT_CYCLES = POSITION_BITS'(SLOT_LENGTH);

  logic                        in_valid;
  logic [DIES*SAMPLE_BITS-1:0] in_sample;
  logic [COLUMN_BITS-1:0]      in_column;
  logic [1:0]                  in_tag;
  logic                        phase_taken;
  logic [POSITION_BITS-1:0]    position;
  logic                        slot_start;
  logic [POSITION_BITS-1:0]    slot_lane;

  // input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= dv_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_sample <= dv_sample;
    in_column <= dv_column;
    in_tag <= dv_tag;
  end

  // slot phase
  // one-cycle slots run from reset, while longer slots wait at position 0 for the first
  // valid vector, whose cycle starts slot 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_taken <= SLOT_LENGTH == 1;
      position <= '0;
    end else if (phase_taken || in_valid) begin
      phase_taken <= 1'b1;
      position <= position + 1'b1;
    end
  end

  assign slot_start = (phase_taken || in_valid) && position % SLOT_CYCLES == 0;
  assign slot_lane = position / SLOT_CYCLES;

  // a valid vector in a later cycle of its slot is never dealt
  assign vector_dropped = in_valid && position % SLOT_CYCLES != 0;
  assign vector_accepted = in_valid && !vector_dropped;

  // deal registers
  for (genvar lane = 0; lane < LANES; lane++) begin : deal
    logic load;
    logic deal_clk;

    assign load = slot_start && slot_lane == POSITION_BITS'(lane);

    // each deal register loads once a lane period and sits behind its own gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (deal_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pix_slot[lane] <= 1'b0;
      end else begin
        pix_slot[lane] <= load;
      end
    end

    always_ff @(posedge deal_clk or negedge rst_n) begin
      if (!rst_n) begin
        pix_valid[lane] <= 1'b0;
      end else begin
        pix_valid[lane] <= in_valid;
      end
    end

    always_ff @(posedge deal_clk) begin
      pix_sample[lane] <= in_sample;
      pix_column[lane] <= in_column;
      pix_tag[lane] <= in_tag;
    end
  end

endmodule
