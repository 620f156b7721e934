module lane_scale_recip (
  input  logic        clk,
  input  logic        slot,
  input  logic [15:0] map_entry,
  input  logic        first_line,
  input  logic [2:0]  scale_shift,
  input  logic [11:0] scale_init,
  input  logic [11:0] scale_min,
  output logic [11:0] recip,
  output logic [3:0]  shift_c,
  output logic [3:0]  shift_t,
  output logic [15:0] scale_sum,
  output logic [2:0]  scale_sum_shift
);

  localparam int STEPS = 6;

  logic [15:0] sum_in;
  logic [19:0] sum_scaled;
  logic [15:0] sum [3];
  logic [2:0]  shift [3];
  logic [15:0] scale;
  logic [15:0] scale_floor;
  logic [15:0] scale_clamped;
  logic [4:0]  exponent_in;
  logic [15:0] normal_in;
  logic [4:0]  exponent;
  logic [15:0] divisor [STEPS];
  logic [16:0] remainder [STEPS-1];
  logic [16:0] next_remainder [STEPS];
  logic [17:0] divisor_triple [1:STEPS-1];
  logic [18:0] single [1:STEPS-1];
  logic [18:0] double [1:STEPS-1];
  logic [18:0] triple [1:STEPS-1];
  logic [15:0] kept [1:STEPS-1];
  logic [11:0] quotient [STEPS];
  logic [3:0]  term_c [STEPS];
  logic [3:0]  term_t [STEPS];
  logic [1:0]  bits [STEPS];

  // scale sum and U12.4 scale
  assign sum_in = first_line ? 16'(scale_init) << scale_shift : map_entry;
  assign sum_scaled = 20'(sum_in) << (3'd4 - scale_shift);

  always_ff @(posedge clk) begin
    scale <= |sum_scaled[19:16] ? 16'hFFFF : sum_scaled[15:0];
  end

  // the sum and k wait for the ring entry in slot-long steps
  always_ff @(posedge clk) begin
    if (slot) begin
      sum[0] <= sum_in;
      shift[0] <= scale_shift;
      sum[1] <= sum[0];
      shift[1] <= shift[0];
      sum[2] <= sum[1];
      shift[2] <= shift[1];
    end
  end

  // floor
  assign scale_floor = {(scale_min == 12'd0) ? 12'd1 : scale_min, 4'd0};

  always_ff @(posedge clk) begin
    scale_clamped <= scale > scale_floor ? scale : scale_floor;
  end

  // normalize
  always_comb begin
    exponent_in = 5'd0;
    for (int i = 0; i < 16; i++) begin
      if (scale_clamped[i]) begin
        exponent_in = 5'(i + 1);
      end
    end
  end

  assign normal_in = scale_clamped << (5'd16 - exponent_in);

  always_ff @(posedge clk) begin
    exponent <= exponent_in;
    divisor[0] <= normal_in;
  end

  // restoring divide of 2^26, two quotient bits a stage
  // the dividend's top 16 bits are 2^15, so the first stage sets its upper
  // bit only for a divisor of exactly 2^15 and its lower bit for every other
  assign bits[0][1] = divisor[0] == 16'h8000;
  assign bits[0][0] = ~bits[0][1];
  assign next_remainder[0] = bits[0][1] ? 17'd0 : {16'(17'h10000 - {1'b0, divisor[0]}), 1'b0};

  // later stages form P - D, 2P - D and 2P - 3D side by side, so that both
  // bits of a stage cost a single subtraction in depth
  for (genvar s = 1; s < STEPS; s++) begin : g_step
    assign single[s] = {2'b0, remainder[s-1]} - {3'b0, divisor[s]};
    assign double[s] = {1'b0, remainder[s-1], 1'b0} - {3'b0, divisor[s]};
    assign triple[s] = {1'b0, remainder[s-1], 1'b0} - {1'b0, divisor_triple[s]};
    assign bits[s][1] = ~single[s][18];
    assign bits[s][0] = bits[s][1] ? ~triple[s][18] : ~double[s][18];

    always_comb begin
      case (bits[s])
        2'b00: kept[s] = remainder[s-1][15:0] << 1;
        2'b01: kept[s] = double[s][15:0];
        2'b10: kept[s] = single[s][14:0] << 1;
        default: kept[s] = triple[s][15:0];
      endcase
    end

    assign next_remainder[s] = {kept[s], 1'b0};
  end

  always_ff @(posedge clk) begin
    term_c[0] <= exponent > 5'd7 ? 4'(exponent - 5'd7) : 4'd0;
    term_t[0] <= exponent > 5'd7 ? 4'd15 : 4'(exponent + 5'd8);
    quotient[0] <= {10'd0, bits[0]};
    remainder[0] <= next_remainder[0];
    divisor_triple[1] <= {2'b0, divisor[0]} + {1'b0, divisor[0], 1'b0};
    for (int s = 1; s < STEPS; s++) begin
      divisor[s] <= divisor[s-1];
      term_c[s] <= term_c[s-1];
      term_t[s] <= term_t[s-1];
      quotient[s] <= {quotient[s-1][9:0], bits[s]};
    end
    for (int s = 1; s < STEPS - 1; s++) begin
      remainder[s] <= next_remainder[s];
      divisor_triple[s+1] <= divisor_triple[s];
    end
  end

  assign recip = quotient[STEPS-1];
  assign shift_c = term_c[STEPS-1];
  assign shift_t = term_t[STEPS-1];
  assign scale_sum = sum[2];
  assign scale_sum_shift = shift[2];

endmodule
