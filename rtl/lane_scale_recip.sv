module lane_scale_recip
  import sondrio_pkg::*;
(
  input  logic        clk,
  input  logic        slot,
  input  logic        start,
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
  localparam int HOLD_STEPS = (RING_INPUT_OFFSET - SCALE_RESPONSE_OFFSET + LANE_PERIOD - 1) / LANE_PERIOD;

  logic [15:0] sum_in;
  logic [19:0] sum_scaled;
  logic [15:0] sum [HOLD_STEPS];
  logic [2:0]  shift [HOLD_STEPS];
  logic [15:0] scale;
  logic [15:0] scale_floor;
  logic [15:0] scale_clamped;
  logic [4:0]  exponent_in;
  logic [15:0] normal_in;
  logic [4:0]  exponent;
  logic [15:0] divisor;
  logic [17:0] divisor_triple;
  logic [1:0]  first_bits;
  logic [16:0] first_remainder;
  logic [3:0]  first_c;
  logic [3:0]  first_t;

  // one divide step of two quotient bits
  // P - D, 2P - D and 2P - 3D are formed side by side, so that both bits cost
  // a single subtraction in depth
  function automatic logic [18:0] divide_step(
    input logic [16:0] remainder,
    input logic [15:0] step_divisor,
    input logic [17:0] step_triple
  );
    logic [18:0] single;
    logic [18:0] double;
    logic [18:0] triple;
    logic [1:0]  bits;
    logic [15:0] kept;

    single = {2'b0, remainder} - {3'b0, step_divisor};
    double = {1'b0, remainder, 1'b0} - {3'b0, step_divisor};
    triple = {1'b0, remainder, 1'b0} - {1'b0, step_triple};
    bits[1] = ~single[18];
    bits[0] = bits[1] ? ~triple[18] : ~double[18];

    case (bits)
      2'b00: kept = remainder[15:0] << 1;
      2'b01: kept = double[15:0];
      2'b10: kept = single[14:0] << 1;
      default: kept = triple[15:0];
    endcase

    return {bits, kept, 1'b0};
  endfunction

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
      for (int i = 1; i < HOLD_STEPS; i++) begin
        sum[i] <= sum[i-1];
        shift[i] <= shift[i-1];
      end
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
    divisor <= normal_in;
  end

  // restoring divide of 2^26, first step
  // the dividend's top 16 bits are 2^15, so the first step sets its upper bit
  // only for a divisor of exactly 2^15 and its lower bit for every other
  assign first_bits[1] = divisor == 16'h8000;
  assign first_bits[0] = ~first_bits[1];
  assign first_remainder = first_bits[1] ? 17'd0 : {16'(17'h10000 - {1'b0, divisor}), 1'b0};
  assign divisor_triple = {2'b0, divisor} + {1'b0, divisor, 1'b0};
  assign first_c = exponent > 5'd7 ? 4'(exponent - 5'd7) : 4'd0;
  assign first_t = exponent > 5'd7 ? 4'd15 : 4'(exponent + 5'd8);

  // later steps
  // with slots at least STEPS cycles apart one step circuit serves every
  // step, loaded by start in the cycle the divisor is ready
  if (LANE_PERIOD >= STEPS) begin : g_folded
    logic [16:0] remainder;
    logic [15:0] step_divisor;
    logic [17:0] step_triple;
    logic [9:0]  quotient;
    logic [3:0]  term_c;
    logic [3:0]  term_t;
    logic [18:0] step;

    assign step = divide_step(remainder, step_divisor, step_triple);

    always_ff @(posedge clk) begin
      if (start) begin
        remainder <= first_remainder;
        quotient <= {8'd0, first_bits};
        step_divisor <= divisor;
        step_triple <= divisor_triple;
        term_c <= first_c;
        term_t <= first_t;
      end else begin
        remainder <= step[16:0];
        quotient <= {quotient[7:0], step[18:17]};
      end
    end

    // the last step ends eight cycles after the response, a whole number of
    // lane periods, so the response strobe also loads the result
    always_ff @(posedge clk) begin
      if (slot) begin
        recip <= {quotient, step[18:17]};
        shift_c <= term_c;
        shift_t <= term_t;
      end
    end
  end else begin : g_paired
    // with slots four cycles apart the first circuit takes the first four
    // steps and hands each divide to a second circuit for the last
    logic [16:0] remainder;
    logic [15:0] step_divisor;
    logic [17:0] step_triple;
    logic [7:0]  quotient;
    logic [3:0]  term_c;
    logic [3:0]  term_t;
    logic [18:0] step;
    logic [16:0] last_remainder;
    logic [15:0] last_divisor;
    logic [17:0] last_triple;
    logic [9:0]  last_quotient;
    logic [3:0]  last_c;
    logic [3:0]  last_t;
    logic [18:0] last_step;

    assign step = divide_step(remainder, step_divisor, step_triple);
    assign last_step = divide_step(last_remainder, last_divisor, last_triple);

    always_ff @(posedge clk) begin
      if (start) begin
        remainder <= first_remainder;
        quotient <= {6'd0, first_bits};
        step_divisor <= divisor;
        step_triple <= divisor_triple;
        term_c <= first_c;
        term_t <= first_t;
      end else begin
        remainder <= step[16:0];
        quotient <= {quotient[5:0], step[18:17]};
      end
    end

    // the second circuit copies the first every cycle, so in the slot cycle it
    // holds the first five steps of the divide started five cycles before
    always_ff @(posedge clk) begin
      last_remainder <= step[16:0];
      last_quotient <= {quotient, step[18:17]};
      last_divisor <= step_divisor;
      last_triple <= step_triple;
      last_c <= term_c;
      last_t <= term_t;
    end

    always_ff @(posedge clk) begin
      if (slot) begin
        recip <= {last_quotient, last_step[18:17]};
        shift_c <= last_c;
        shift_t <= last_t;
      end
    end
  end

  assign scale_sum = sum[HOLD_STEPS-1];
  assign scale_sum_shift = shift[HOLD_STEPS-1];

endmodule
