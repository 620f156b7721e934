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

  output logic                                    in_valid,

  output logic [LANES-1:0]                        pix_slot,
  output logic [LANES-1:0]                        pix_valid,
  output logic [LANES-1:0][DIES*SAMPLE_BITS-1:0]  pix_sample,
  output logic [LANES-1:0][COLUMN_BITS-1:0]       pix_column,
  output logic [LANES-1:0][1:0]                   pix_tag
);

  logic [DIES*SAMPLE_BITS-1:0] in_sample;
  logic [COLUMN_BITS-1:0]      in_column;
  logic [1:0]                  in_tag;
  logic [1:0]                  slot_count;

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

  // slot count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_count <= 2'd0;
    end else begin
      slot_count <= slot_count + 2'd1;
    end
  end

  // deal registers
  for (genvar lane = 0; lane < LANES; lane++) begin : deal
    logic load;
    logic deal_clk;

    assign load = slot_count == 2'(lane);

    // each deal register loads once in four cycles and sits behind its own gate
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
