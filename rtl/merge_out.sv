module merge_out
  import sondrio_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,

  input  logic [LANES-1:0]                        out_valid,
  input  logic [LANES-1:0][11:0]                  out_reference,
  input  logic [LANES-1:0][DIES*WEIGHT_BITS-1:0]  out_weight,
  input  logic [LANES-1:0][11:0]                  out_scale,
  input  logic [LANES-1:0][COLUMN_BITS-1:0]       out_column,
  input  logic [LANES-1:0]                        out_scale_write,
  input  logic [LANES-1:0][15:0]                  out_scale_sum,

  output logic                                    write_valid,
  output logic [COLUMN_BITS-1:0]                  write_column,
  output logic [15:0]                             write_sum,

  output logic                                    res_valid,
  output logic [11:0]                             res_reference,
  output logic [DIES*WEIGHT_BITS-1:0]             res_weight,
  output logic [11:0]                             res_scale
);

  logic                        merge_valid;
  logic [11:0]                 merge_reference;
  logic [DIES*WEIGHT_BITS-1:0] merge_weight;
  logic [11:0]                 merge_scale;
  logic                        leaving_valid;
  logic [11:0]                 leaving_reference;
  logic [DIES*WEIGHT_BITS-1:0] leaving_weight;
  logic [11:0]                 leaving_scale;
  logic                        leaving_scale_write;
  logic [COLUMN_BITS-1:0]      leaving_column;
  logic [15:0]                 leaving_scale_sum;

  // lane select
  // a lane holds its out_ ports at zero outside its own out_valid pulse, and the pulses
  // of the lanes never overlap, so an or of the four is the lane whose slot is leaving
  always_comb begin
    leaving_valid = 1'b0;
    leaving_reference = '0;
    leaving_weight = '0;
    leaving_scale = '0;
    leaving_scale_write = 1'b0;
    leaving_column = '0;
    leaving_scale_sum = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      leaving_valid = leaving_valid | out_valid[lane];
      leaving_reference = leaving_reference | out_reference[lane];
      leaving_weight = leaving_weight | out_weight[lane];
      leaving_scale = leaving_scale | out_scale[lane];
      leaving_scale_write = leaving_scale_write | out_scale_write[lane];
      leaving_column = leaving_column | out_column[lane];
      leaving_scale_sum = leaving_scale_sum | out_scale_sum[lane];
    end
  end

  results_never_overlap : assert property (
    @(posedge clk) disable iff (!rst_n)
    (out_valid & (out_valid - 1'b1)) == '0
  );

  // merge register, also the map write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
      merge_reference <= '0;
      merge_weight <= '0;
      merge_scale <= '0;
      write_valid <= 1'b0;
      write_column <= '0;
      write_sum <= '0;
    end else begin
      merge_valid <= leaving_valid;
      merge_reference <= leaving_reference;
      merge_weight <= leaving_weight;
      merge_scale <= leaving_scale;
      write_valid <= leaving_scale_write;
      write_column <= leaving_column;
      write_sum <= leaving_scale_sum;
    end
  end

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_reference <= '0;
      res_weight <= '0;
      res_scale <= '0;
    end else begin
      res_valid <= merge_valid;
      res_reference <= merge_reference;
      res_weight <= merge_weight;
      res_scale <= merge_scale;
    end
  end

endmodule
