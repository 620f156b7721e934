module lane_ring
  import sondrio_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_slot,
  input  logic        in_valid,
  input  logic [95:0] in_sample,
  input  logic [15:0] in_estimate,
  input  logic [11:0] in_recip,
  input  logic [3:0]  in_shift_c,
  input  logic [3:0]  in_shift_t,
  input  logic [15:0] in_scale_sum,
  input  logic [2:0]  in_scale_shift,
  input  logic [11:0] in_column,
  input  logic [1:0]  in_tag,
  input  logic        tbl_write,
  input  logic [4:0]  tbl_index,
  input  logic [5:0]  tbl_data,
  output logic        out_slot,
  output logic        out_valid,
  output logic [95:0] out_sample,
  output logic [15:0] out_estimate,
  output logic [47:0] out_weight,
  output logic [15:0] out_scale_sum,
  output logic [2:0]  out_scale_shift,
  output logic [11:0] out_column,
  output logic [1:0]  out_tag
);

  localparam int STAGES = 8;
  localparam int LAST_LAP = 3;
  localparam int INDEX_BITS = $clog2(TABLE_ENTRIES);
  localparam int QUOTIENT_BITS = 10;
  localparam int SCALED_BITS = 21;
  localparam int TOTAL_BITS = 21;
  localparam int WEIGHT_SUM_BITS = 9;
  localparam int PRODUCT_BITS = 37;
  localparam int PRODUCT_ROWS = DIES * WEIGHT_BITS / 2;
  localparam int PARTIAL_ROWS = 4;
  localparam int LINE_SLOTS = 9;

  // entry skew
  // slot j of the lane enters floor(j/2) mod 4 cycles late, so that the slots
  // fill ring positions 0, 4, 1, 5, 2, 6, 3, 7 and each refills a position in
  // the cycle it empties
  logic [2:0] slot_count;
  logic [1:0] skew;
  logic [1:0] wait_left;
  logic       enter_direct;
  logic       enter_held;
  logic       entering;

  assign skew = slot_count[2:1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_count <= '0;
      wait_left <= '0;
    end else if (in_slot) begin
      slot_count <= slot_count + 3'd1;
      wait_left <= skew;
    end else if (wait_left != 2'd0) begin
      wait_left <= wait_left - 2'd1;
    end
  end

  assign enter_direct = in_slot && skew == 2'd0;
  assign enter_held = wait_left == 2'd1;
  assign entering = enter_direct || enter_held;

  // input register
  logic [95:0] hold_sample;
  logic [15:0] hold_estimate;
  logic [11:0] hold_recip;
  logic [3:0]  hold_shift_c;
  logic [1:0]  hold_shift_t;

  always_ff @(posedge clk) begin
    if (in_slot) begin
      hold_sample <= in_sample;
      hold_estimate <= in_estimate;
      hold_recip <= in_recip;
      hold_shift_c <= in_shift_c;
      hold_shift_t <= in_shift_t[1:0];
    end
  end

  // fields that circle with the pixel
  logic [95:0] ring_sample [1:STAGES];
  logic [15:0] ring_estimate [1:STAGES];
  logic [11:0] ring_recip [1:STAGES];
  logic [3:0]  ring_shift_c [1:STAGES];
  logic [1:0]  ring_shift_t [1:STAGES];
  logic [1:0]  ring_lap [1:STAGES];
  logic        ring_busy [1:STAGES];
  logic [DIES-1:0][WEIGHT_BITS-1:0] ring_weight [3:STAGES-1];

  // stage 1, residuals
  logic [95:0] source_sample;
  logic [15:0] source_estimate;
  logic [11:0] source_recip;
  logic [3:0]  source_shift_c;
  logic [1:0]  source_shift_t;
  logic [DIES-1:0][15:0] residual;

  // a slot without skew enters from the in_ ports in its own cycle, which keeps the ring latency at 35
  always_comb begin
    if (enter_direct) begin
      source_sample = in_sample;
      source_estimate = in_estimate;
      source_recip = in_recip;
      source_shift_c = in_shift_c;
      source_shift_t = in_shift_t[1:0];
    end else if (enter_held) begin
      source_sample = hold_sample;
      source_estimate = hold_estimate;
      source_recip = hold_recip;
      source_shift_c = hold_shift_c;
      source_shift_t = hold_shift_t;
    end else begin
      source_sample = ring_sample[STAGES];
      source_estimate = ring_estimate[STAGES];
      source_recip = ring_recip[STAGES];
      source_shift_c = ring_shift_c[STAGES];
      source_shift_t = ring_shift_t[STAGES];
    end
  end

  for (genvar d = 0; d < DIES; d++) begin : g_residual
    logic [11:0] sample;
    logic [16:0] rise;
    logic [16:0] fall;

    assign sample = source_sample[SAMPLE_BITS * d +: SAMPLE_BITS];
    assign rise = {1'b0, sample, 4'b0} - {1'b0, source_estimate};
    assign fall = {1'b0, source_estimate} - {1'b0, sample, 4'b0};
    assign residual[d] = rise[16] ? fall[15:0] : rise[15:0];
  end

  logic [DIES-1:0][15:0] stage1_residual;
  logic [12:0] stage1_recip3;
  logic [3:0]  stage1_edge_shift;

  always_ff @(posedge clk) begin
    stage1_residual <= residual;
    stage1_recip3 <= {1'b0, source_recip} + {source_recip, 1'b0};
    // c drives the critical shifts of stage 2, so the edge residual's shift, es - 5, is formed here
    stage1_edge_shift <= 4'(source_shift_t) + source_shift_c - 4'd1;
  end

  // stage 2, normalizing multiplies
  // carry out of a 13-bit add, as a prefix tree because it ends the stage's longest path
  function automatic logic low_carry(input logic [12:0] a, input logic [12:0] b);
    logic [12:0] generate_bit;
    logic [12:0] propagate_bit;

    generate_bit = a & b;
    propagate_bit = a | b;
    for (int span = 1; span < 13; span = span * 2) begin
      for (int i = 12; i >= span; i--) begin
        generate_bit[i] = generate_bit[i] | (propagate_bit[i] & generate_bit[i - span]);
        propagate_bit[i] = propagate_bit[i] & propagate_bit[i - span];
      end
    end
    return generate_bit[12];
  endfunction

  logic [DIES-1:0][7:0] index_sum;
  logic [DIES-1:0][7:0] index_carry;
  logic [DIES-1:0] index_low_carry;
  logic [DIES-1:0] saturated;

  for (genvar d = 0; d < DIES; d++) begin : g_normalize
    logic [15:0] scaled;
    logic [QUOTIENT_BITS-1:0] quotient;
    logic [4:0][SCALED_BITS-1:0] partial;
    logic [1:0][SCALED_BITS-1:0] pair;

    assign scaled = stage1_residual[d] >> ring_shift_c[1];
    assign quotient = scaled[QUOTIENT_BITS-1:0];

    // a quotient of 1024 or more gives an index above 31 for any legal reciprocal
    assign saturated[d] = |scaled[15:QUOTIENT_BITS];

    // radix-4 digits of the quotient pick 0, 1, 2 or 3 times the reciprocal
    for (genvar i = 0; i < 5; i++) begin : g_digit
      logic [12:0] multiple;

      always_comb begin
        case (quotient[2 * i +: 2])
          2'd0: multiple = '0;
          2'd1: multiple = {1'b0, ring_recip[1]};
          2'd2: multiple = {ring_recip[1], 1'b0};
          default: multiple = stage1_recip3;
        endcase
      end

      assign partial[i] = SCALED_BITS'(multiple) << (2 * i);
    end

    ring_compress #(
      .ROWS        (5),
      .WIDTH       (SCALED_BITS),
      .OUTPUT_ROWS (2)
    ) u_compress (
      .rows    (partial),
      .reduced (pair)
    );

    // only bits 13 and up reach the index, so the low half is reduced to its carry
    assign index_sum[d] = pair[0][20:13];
    assign index_carry[d] = pair[1][20:13];
    assign index_low_carry[d] = low_carry(pair[0][12:0], pair[1][12:0]);
  end

  logic [DIES-1:0][7:0] stage2_index_sum;
  logic [DIES-1:0][7:0] stage2_index_carry;
  logic [DIES-1:0] stage2_index_low_carry;
  logic [DIES-1:0] stage2_saturated;

  always_ff @(posedge clk) begin
    stage2_index_sum <= index_sum;
    stage2_index_carry <= index_carry;
    stage2_index_low_carry <= index_low_carry;
    stage2_saturated <= saturated;
  end

  // edge residual, a stage ahead of its use to keep the shift out of stage 3
  logic [7:0] edge_entry [9];
  logic [3:0] edge_index;
  logic [15:0] edge_residual;

  for (genvar j = 0; j < 9; j++) begin : g_edge
    assign edge_entry[j] = 8'(1984 / (9 + j));
  end

  // only a reciprocal of exactly 2048 sets bit 11
  assign edge_index = ring_recip[1][11] ? 4'd8 : {1'b0, ring_recip[1][9:7]};

  // an edge residual of 2^16 or more leaves no sample beyond the table, so its upper bits are dropped
  assign edge_residual = 16'(20'(edge_entry[edge_index]) << stage1_edge_shift);

  logic [15:0] stage2_edge_residual;

  always_ff @(posedge clk) begin
    stage2_edge_residual <= edge_residual;
  end

  // stage 3, table index and weight reads
  logic [DIES-1:0][INDEX_BITS-1:0] table_index;
  logic [DIES-1:0][WEIGHT_BITS-1:0] weight;
  logic [DIES-1:0] beyond_table;

  for (genvar d = 0; d < DIES; d++) begin : g_index
    logic [7:0] scaled_high;
    logic [7:0] shifted;

    assign scaled_high = stage2_index_sum[d] + stage2_index_carry[d] + 8'(stage2_index_low_carry[d]);

    // t is 13, 14 or 15, coded by its two low bits
    always_comb begin
      case (ring_shift_t[2])
        2'd1: shifted = scaled_high;
        2'd2: shifted = scaled_high >> 1;
        default: shifted = scaled_high >> 2;
      endcase
    end

    assign beyond_table[d] = stage2_saturated[d] || shifted >= 8'd32;
    assign table_index[d] = beyond_table[d] ? INDEX_BITS'(TABLE_ENTRIES - 1) : shifted[INDEX_BITS-1:0];
  end

  weight_table u_table (
    .clk         (clk),
    .rst_n       (rst_n),
    .write       (tbl_write),
    .write_index (tbl_index),
    .write_data  (tbl_data),
    .read_index  (table_index),
    .read_weight (weight)
  );

  // edge sample choice and sample triples, beside the table reads to keep both out of stage 4
  // a sample beyond the table enters the weighted sum as the edge sample on its own side of the
  // estimate, while the stored sample stays as it is for the later laps
  logic [11:0] edge_above;
  logic [11:0] edge_below;
  logic [13:0] edge_above3;
  logic [13:0] edge_below3;
  logic [DIES-1:0][SAMPLE_BITS-1:0] product_sample;
  logic [DIES-1:0][13:0] product_sample3;

  assign edge_above = 12'((ring_estimate[2] + stage2_edge_residual) >> 4);
  assign edge_below = 12'((ring_estimate[2] - stage2_edge_residual + 16'd15) >> 4);
  assign edge_above3 = 14'(edge_above) + (14'(edge_above) << 1);
  assign edge_below3 = 14'(edge_below) + (14'(edge_below) << 1);

  for (genvar d = 0; d < DIES; d++) begin : g_edge_sample
    logic [11:0] sample;
    logic [13:0] sample3;
    logic        above;

    assign sample = ring_sample[2][SAMPLE_BITS * d +: SAMPLE_BITS];
    assign sample3 = 14'(sample) + (14'(sample) << 1);
    assign above = {sample, 4'b0} > ring_estimate[2];

    always_comb begin
      if (!beyond_table[d]) begin
        product_sample[d] = sample;
        product_sample3[d] = sample3;
      end else if (above) begin
        product_sample[d] = edge_above;
        product_sample3[d] = edge_above3;
      end else begin
        product_sample[d] = edge_below;
        product_sample3[d] = edge_below3;
      end
    end
  end

  logic [DIES-1:0][SAMPLE_BITS-1:0] stage3_sample;
  logic [DIES-1:0][13:0] stage3_sample3;

  always_ff @(posedge clk) begin
    stage3_sample <= product_sample;
    stage3_sample3 <= product_sample3;
  end

  // stage 4, weighted products and weight sum
  // the 24 product rows are reduced to four, and the last two adder levels fall in stage 5
  logic [PRODUCT_ROWS-1:0][TOTAL_BITS-1:0] product_row;
  logic [PARTIAL_ROWS-1:0][TOTAL_BITS-1:0] product_partial;
  logic [DIES-1:0][WEIGHT_SUM_BITS-1:0] weight_row;
  logic [1:0][WEIGHT_SUM_BITS-1:0] weight_pair;

  for (genvar d = 0; d < DIES; d++) begin : g_channel
    logic [13:0] sample;

    assign sample = 14'(stage3_sample[d]);

    // radix-4 digits of the weight pick 0, 1, 2 or 3 times the sample
    for (genvar i = 0; i < WEIGHT_BITS / 2; i++) begin : g_digit
      logic [13:0] multiple;

      always_comb begin
        case (ring_weight[3][d][2 * i +: 2])
          2'd0: multiple = '0;
          2'd1: multiple = sample;
          2'd2: multiple = sample << 1;
          default: multiple = stage3_sample3[d];
        endcase
      end

      assign product_row[WEIGHT_BITS / 2 * d + i] = TOTAL_BITS'(multiple) << (2 * i);
    end

    assign weight_row[d] = WEIGHT_SUM_BITS'(ring_weight[3][d]);
  end

  ring_compress #(
    .ROWS        (PRODUCT_ROWS),
    .WIDTH       (TOTAL_BITS),
    .OUTPUT_ROWS (PARTIAL_ROWS)
  ) u_total (
    .rows    (product_row),
    .reduced (product_partial)
  );

  ring_compress #(
    .ROWS        (DIES),
    .WIDTH       (WEIGHT_SUM_BITS),
    .OUTPUT_ROWS (2)
  ) u_weight (
    .rows    (weight_row),
    .reduced (weight_pair)
  );

  logic [PARTIAL_ROWS-1:0][TOTAL_BITS-1:0] stage4_total;
  logic [WEIGHT_SUM_BITS-1:0] stage4_weight_sum;

  always_ff @(posedge clk) begin
    stage4_total <= product_partial;
    stage4_weight_sum <= weight_pair[0] + weight_pair[1];
  end

  // stage 5, weighted sum
  logic [1:0][TOTAL_BITS-1:0] total_pair;

  ring_compress #(
    .ROWS        (PARTIAL_ROWS),
    .WIDTH       (TOTAL_BITS),
    .OUTPUT_ROWS (2)
  ) u_total_pair (
    .rows    (stage4_total),
    .reduced (total_pair)
  );

  logic [TOTAL_BITS-1:0] stage5_total;
  logic [WEIGHT_SUM_BITS-1:0] stage5_weight_sum;

  always_ff @(posedge clk) begin
    stage5_total <= total_pair[0] + total_pair[1];
    stage5_weight_sum <= stage4_weight_sum;
  end

  // stage 6, triple of the weighted sum and reciprocal of the weight sum
  logic [3:0] weight_length;
  logic [WEIGHT_SUM_BITS-1:0] weight_normal;
  logic [15:0] reciprocal;

  always_comb begin
    weight_length = '0;
    for (int b = 0; b < WEIGHT_SUM_BITS; b++)
      if (stage5_weight_sum[b])
        weight_length = 4'(b + 1);
  end

  assign weight_normal = stage5_weight_sum << (4'(WEIGHT_SUM_BITS) - weight_length);

  recip_rom u_recip (
    .index (weight_normal[7:0]),
    .value (reciprocal)
  );

  logic [TOTAL_BITS-1:0] stage6_total;
  logic [TOTAL_BITS+1:0] stage6_total3;
  logic [15:0] stage6_reciprocal;
  logic [3:0] stage6_weight_length;

  always_ff @(posedge clk) begin
    stage6_total <= stage5_total;
    stage6_total3 <= (TOTAL_BITS + 2)'(stage5_total) + ((TOTAL_BITS + 2)'(stage5_total) << 1);
    stage6_reciprocal <= reciprocal;
    stage6_weight_length <= weight_length;
  end

  // stage 7, divide multiply and rounding
  logic [8:0][PRODUCT_BITS-1:0] divide_row;
  logic [1:0][PRODUCT_BITS-1:0] divide_pair;

  for (genvar i = 0; i < 8; i++) begin : g_divide_digit
    logic [TOTAL_BITS+1:0] multiple;

    always_comb begin
      case (stage6_reciprocal[2 * i +: 2])
        2'd0: multiple = '0;
        2'd1: multiple = (TOTAL_BITS + 2)'(stage6_total);
        2'd2: multiple = (TOTAL_BITS + 2)'(stage6_total) << 1;
        default: multiple = stage6_total3;
      endcase
    end

    assign divide_row[i] = PRODUCT_BITS'(multiple) << (2 * i);
  end

  // rounding constant 2^(10+e) rides in the tree as a ninth row
  assign divide_row[8] = PRODUCT_BITS'(1) << (5'(stage6_weight_length) + 5'd10);

  ring_compress #(
    .ROWS        (9),
    .WIDTH       (PRODUCT_BITS),
    .OUTPUT_ROWS (2)
  ) u_divide (
    .rows    (divide_row),
    .reduced (divide_pair)
  );

  // the final add is split at bit 24 across stages 7 and 8, and bits below 12 only give a carry
  logic [24:0] rounded_low;

  assign rounded_low = {1'b0, divide_pair[0][23:0]} + {1'b0, divide_pair[1][23:0]};

  logic [12:0] stage7_rounded_low;
  logic [1:0][PRODUCT_BITS-25:0] stage7_product_high;
  logic [3:0] stage7_weight_length;

  always_ff @(posedge clk) begin
    stage7_rounded_low <= rounded_low[24:12];
    stage7_product_high[0] <= divide_pair[0][PRODUCT_BITS-1:24];
    stage7_product_high[1] <= divide_pair[1][PRODUCT_BITS-1:24];
    stage7_weight_length <= stage6_weight_length;
  end

  // stage 8, rounding shift and saturation
  logic [PRODUCT_BITS-25:0] rounded_high;
  logic [PRODUCT_BITS-13:0] quotient_wide;
  logic [15:0] estimate_next;
  logic exiting;

  assign rounded_high = stage7_product_high[0] + stage7_product_high[1] + (PRODUCT_BITS - 24)'(stage7_rounded_low[12]);
  assign quotient_wide = {rounded_high, stage7_rounded_low[11:0]} >> (stage7_weight_length - 4'd1);

  // a zero weight sum keeps the estimate
  always_comb begin
    if (stage7_weight_length == 4'd0)
      estimate_next = ring_estimate[STAGES-1];
    else if (|quotient_wide[PRODUCT_BITS-13:16])
      estimate_next = 16'hFFFF;
    else
      estimate_next = quotient_wide[15:0];
  end

  assign exiting = ring_busy[STAGES-1] && ring_lap[STAGES-1] == 2'(LAST_LAP);

  // ring registers
  always_ff @(posedge clk) begin
    ring_sample[1] <= source_sample;
    ring_estimate[1] <= source_estimate;
    ring_recip[1] <= source_recip;
    ring_shift_c[1] <= source_shift_c;
    ring_shift_t[1] <= source_shift_t;
    for (int s = 2; s <= STAGES; s++) begin
      ring_sample[s] <= ring_sample[s - 1];
      ring_recip[s] <= ring_recip[s - 1];
      ring_shift_c[s] <= ring_shift_c[s - 1];
      ring_shift_t[s] <= ring_shift_t[s - 1];
    end
    for (int s = 2; s < STAGES; s++)
      ring_estimate[s] <= ring_estimate[s - 1];
    ring_estimate[STAGES] <= estimate_next;
    ring_weight[3] <= weight;
    for (int s = 4; s < STAGES; s++)
      ring_weight[s] <= ring_weight[s - 1];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 1; s <= STAGES; s++) begin
        ring_lap[s] <= '0;
        ring_busy[s] <= 1'b0;
      end
    end else begin
      ring_lap[1] <= entering ? 2'd0 : ring_lap[STAGES] + 2'd1;
      ring_busy[1] <= entering || (ring_busy[STAGES] && ring_lap[STAGES] != 2'(LAST_LAP));
      for (int s = 2; s <= STAGES; s++) begin
        ring_lap[s] <= ring_lap[s - 1];
        ring_busy[s] <= ring_busy[s - 1];
      end
    end
  end

  // every slot takes a position, valid or not, so an entering pixel must find its position free
  always @(posedge clk) begin
    if (rst_n)
      assert (!(entering && ring_busy[STAGES] && ring_lap[STAGES] != 2'(LAST_LAP)));
  end

  // exit register
  logic [95:0] exit_sample;
  logic [15:0] exit_estimate;
  logic [DIES-1:0][WEIGHT_BITS-1:0] exit_weight;

  // one register set is enough, because a pixel leaves the ring 32 to 35 cycles after its slot
  // and the next pixel not before 36
  always_ff @(posedge clk) begin
    if (exiting) begin
      exit_sample <= ring_sample[STAGES-1];
      exit_estimate <= estimate_next;
      exit_weight <= ring_weight[STAGES-1];
    end
  end

  // slot-rate delay line
  logic [LINE_SLOTS-1:0] line_valid;
  logic [15:0] line_scale_sum [LINE_SLOTS];
  logic [2:0]  line_scale_shift [LINE_SLOTS];
  logic [11:0] line_column [LINE_SLOTS];
  logic [1:0]  line_tag [LINE_SLOTS];
  logic [1:0]  slot_delay;
  logic        out_slot_q;
  logic        out_valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_valid <= '0;
      slot_delay <= '0;
      out_slot_q <= 1'b0;
      out_valid_q <= 1'b0;
    end else begin
      if (in_slot) begin
        line_valid <= {line_valid[LINE_SLOTS-2:0], in_valid};
      end
      slot_delay <= {slot_delay[0], in_slot};
      out_slot_q <= slot_delay[1];
      out_valid_q <= slot_delay[1] && line_valid[LINE_SLOTS-1];
    end
  end

  always_ff @(posedge clk) begin
    if (in_slot) begin
      line_scale_sum[0] <= in_scale_sum;
      line_scale_shift[0] <= in_scale_shift;
      line_column[0] <= in_column;
      line_tag[0] <= in_tag;
      for (int k = 1; k < LINE_SLOTS; k++) begin
        line_scale_sum[k] <= line_scale_sum[k - 1];
        line_scale_shift[k] <= line_scale_shift[k - 1];
        line_column[k] <= line_column[k - 1];
        line_tag[k] <= line_tag[k - 1];
      end
    end
  end

  // outputs
  assign out_slot = out_slot_q;
  assign out_valid = out_valid_q;
  assign out_sample = exit_sample;
  assign out_estimate = exit_estimate;
  assign out_weight = exit_weight;
  assign out_scale_sum = line_scale_sum[LINE_SLOTS-1];
  assign out_scale_shift = line_scale_shift[LINE_SLOTS-1];
  assign out_column = line_column[LINE_SLOTS-1];
  assign out_tag = line_tag[LINE_SLOTS-1];

endmodule
