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

  logic [1:0]                  slot_count;
  logic                        merge_valid;
  logic [11:0]                 merge_reference;
  logic [DIES*WEIGHT_BITS-1:0] merge_weight;
  logic [11:0]                 merge_scale;

  // own slot count
  // a result leaves its lane 1,072 cycles after its deal, a multiple of four, and is
  // taken in the slot phase of that deal
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_count <= 2'd0;
    end else begin
      slot_count <= slot_count + 2'd1;
    end
  end

  // merge register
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
      merge_valid <= out_valid[slot_count];
      merge_reference <= out_reference[slot_count];
      merge_weight <= out_weight[slot_count];
      merge_scale <= out_scale[slot_count];
      write_valid <= out_scale_write[slot_count];
      write_column <= out_column[slot_count];
      write_sum <= out_scale_sum[slot_count];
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
