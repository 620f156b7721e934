module lane_finish (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_slot,
  input  logic        in_valid,
  input  logic [95:0] in_sample,
  input  logic [15:0] in_estimate,
  input  logic [47:0] in_weight,
  input  logic [15:0] in_scale_sum,
  input  logic [2:0]  in_scale_shift,
  input  logic [11:0] in_column,
  input  logic [1:0]  in_tag,
  input  logic [11:0] scale_init,
  output logic        out_valid,
  output logic [11:0] out_reference,
  output logic [47:0] out_weight,
  output logic [11:0] out_scale,
  output logic [11:0] out_column,
  output logic        out_scale_write,
  output logic [15:0] out_scale_sum
);

  localparam int DIES = 8;

  logic [4:0]  valid;
  logic [15:0] scaled [DIES];
  logic [16:0] rise [DIES];
  logic [15:0] fall [DIES];
  logic [15:0] residual [DIES];
  logic [16:0] middle_sum;
  logic [12:0] rounded;
  logic [11:0] mar;
  logic [11:0] mar_late;
  logic [16:0] round_up_sum;
  logic [15:0] base;

  logic [47:0] held_weight;
  logic [11:0] held_reference;
  logic [11:0] held_column;
  logic [1:0]  held_tag;
  logic [2:0]  held_shift;
  logic [15:0] held_sum;
  logic [15:0] held_down;
  logic [15:0] held_up;
  logic [15:0] base_down;
  logic [15:0] base_up;

  logic [47:0] late_weight;
  logic [11:0] late_reference;
  logic [11:0] late_column;
  logic [1:0]  late_tag;
  logic [2:0]  late_shift;
  logic [11:0] late_unchanged;

  logic [15:0] updated;
  logic [15:0] updated_scaled;
  logic [15:0] restart_sum;
  logic        first_line;
  logic        hold_scale;
  logic        write;
  logic [15:0] sum_out;
  logic [11:0] scale_out;

  // slot valid
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[3:0], in_slot & in_valid};
    end
  end

  // final residuals
  for (genvar d = 0; d < DIES; d++) begin : g_residual
    assign scaled[d] = {in_sample[12*d+:12], 4'd0};
    assign rise[d] = {1'b0, scaled[d]} - {1'b0, in_estimate};
    assign fall[d] = in_estimate - scaled[d];

    always_ff @(posedge clk) begin
      residual[d] <= rise[d][16] ? fall[d] : rise[d][15:0];
    end
  end

  sort8 #(.WIDTH(16)) u_sort (
    .clk        (clk),
    .value      (residual),
    .middle_sum (middle_sum)
  );

  // slot fields
  assign round_up_sum = 17'(in_scale_sum) + 17'((17'd1 << in_scale_shift) - 17'd1);

  always_ff @(posedge clk) begin
    if (in_slot) begin
      held_weight <= in_weight;
      held_reference <= &in_estimate[15:4] ? 12'd4095 : 12'((in_estimate + 16'd8) >> 4);
      held_column <= in_column;
      held_tag <= in_tag;
      held_shift <= in_scale_shift;
      held_sum <= in_scale_sum;
      held_down <= in_scale_sum >> in_scale_shift;
      held_up <= 16'(round_up_sum >> in_scale_shift);
    end
  end

  // median absolute residual and the update base
  // the test A > MAR << k is made as ceil(A / 2^k) > MAR, which is equivalent
  // and needs no shift of MAR
  assign rounded = 13'((18'(middle_sum) + 18'd16) >> 5);
  assign mar = rounded[12] ? 12'd4095 : rounded[11:0];
  assign base_down = held_sum - held_down;
  assign base_up = held_sum - held_up;

  always_ff @(posedge clk) begin
    base <= held_up > 16'(mar) ? base_up : base_down;
    mar_late <= mar;
  end

  // late fields
  // valid[3] loads them rather than the next in_slot, which can be up to
  // eight cycles away while the held fields are needed after four
  always_ff @(posedge clk) begin
    if (valid[3]) begin
      late_weight <= held_weight;
      late_reference <= held_reference;
      late_column <= held_column;
      late_tag <= held_tag;
      late_shift <= held_shift;
      late_unchanged <= |held_down[15:12] ? 12'd4095 : held_down[11:0];
    end
  end

  // scale update and write
  assign first_line = late_tag[0];
  assign hold_scale = late_tag[1];
  assign updated = base + 16'(mar_late);
  assign updated_scaled = updated >> late_shift;
  assign restart_sum = 16'(scale_init) << late_shift;
  assign write = ~hold_scale | first_line;

  always_comb begin
    if (first_line & hold_scale) begin
      sum_out = restart_sum;
      scale_out = scale_init;
    end else if (hold_scale) begin
      sum_out = updated;
      scale_out = late_unchanged;
    end else begin
      sum_out = updated;
      scale_out = |updated_scaled[15:12] ? 12'd4095 : updated_scaled[11:0];
    end
  end

  // lane output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_scale_write <= 1'b0;
    end else begin
      out_valid <= valid[4];
      out_scale_write <= valid[4] & write;
    end
  end

  always_ff @(posedge clk) begin
    out_reference <= valid[4] ? late_reference : '0;
    out_weight <= valid[4] ? late_weight : '0;
    out_scale <= valid[4] ? scale_out : '0;
    out_column <= valid[4] ? late_column : '0;
    out_scale_sum <= valid[4] ? sum_out : '0;
  end

endmodule
