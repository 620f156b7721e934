module mbist_engine #(
  parameter int MACROS = 3,
  parameter int READ_LATENCY = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 mode,
  input  logic                 start,
  output logic                 done,
  output logic [MACROS-1:0]    fail,
  output logic                 bist_a_men,
  output logic                 bist_a_wen,
  output logic                 bist_a_ren,
  output logic [8:0]           bist_a_addr,
  output logic [31:0]          bist_a_din,
  output logic                 bist_b_men,
  output logic                 bist_b_wen,
  output logic                 bist_b_ren,
  output logic [8:0]           bist_b_addr,
  output logic [31:0]          bist_b_din,
  input  logic [MACROS*32-1:0] a_dout,
  input  logic [MACROS*32-1:0] b_dout
);

  // march elements of one pass
  typedef enum logic [2:0] {
    WRITE_ZERO,
    UP_READ_ZERO_WRITE_ONE,
    UP_READ_ONE_WRITE_ZERO,
    DOWN_READ_ZERO_WRITE_ONE,
    DOWN_READ_ONE_WRITE_ZERO,
    READ_ZERO
  } element_t;

  logic        start_seen;
  logic        launch;
  logic        running;
  logic        draining;
  logic        port_b;
  element_t    element;
  logic [8:0]  address;
  logic        second;
  logic        paired;
  logic        descending;
  logic        reading;
  logic        value;
  logic        word_done;
  logic        last_word;
  logic        pass_done;
  logic        op_a;
  logic        op_b;
  logic        op_write;
  logic        op_read;
  logic        op_value;
  logic [8:0]  op_address;
  logic [READ_LATENCY-1:0] check;
  logic [READ_LATENCY-1:0] check_port_b;
  logic [READ_LATENCY-1:0] check_value;
  logic [MACROS-1:0] mismatch;

  assign launch = mode & start & ~start_seen;

  // current operation
  assign paired = (element != WRITE_ZERO) & (element != READ_ZERO);
  assign descending = (element == DOWN_READ_ZERO_WRITE_ONE) | (element == DOWN_READ_ONE_WRITE_ZERO);
  assign reading = (element == READ_ZERO) | (paired & ~second);
  assign value = ((element == UP_READ_ONE_WRITE_ZERO) | (element == DOWN_READ_ONE_WRITE_ZERO)) ^ (paired & second);
  assign word_done = ~paired | second;
  assign last_word = descending ? (address == 9'd0) : (address == 9'd511);
  assign pass_done = word_done & last_word & (element == READ_ZERO);

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_seen <= 1'b0;
      running <= 1'b0;
      draining <= 1'b0;
      done <= 1'b0;
      port_b <= 1'b0;
      element <= WRITE_ZERO;
      address <= '0;
      second <= 1'b0;
    end else begin
      start_seen <= start;
      if (launch) begin
        running <= 1'b1;
        draining <= 1'b0;
        done <= 1'b0;
        port_b <= 1'b0;
        element <= WRITE_ZERO;
        address <= '0;
        second <= 1'b0;
      end else if (!mode) begin
        running <= 1'b0;
        draining <= 1'b0;
      end else if (running) begin
        second <= paired & ~second;
        if (pass_done) begin
          element <= WRITE_ZERO;
          address <= '0;
          port_b <= 1'b1;
          running <= ~port_b;
          draining <= port_b;
        end else if (word_done & last_word) begin
          element <= element_t'(element + 3'd1);
          address <= (element == UP_READ_ONE_WRITE_ZERO) | (element == DOWN_READ_ZERO_WRITE_ONE) ? 9'd511 : 9'd0;
        end else if (word_done) begin
          address <= descending ? address - 9'd1 : address + 9'd1;
        end
      end else if (draining & ~op_a & ~op_b & ~|check) begin
        draining <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  // macro controls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_a <= 1'b0;
      op_b <= 1'b0;
      op_write <= 1'b0;
      op_read <= 1'b0;
      op_value <= 1'b0;
      op_address <= '0;
    end else begin
      op_a <= mode & running & ~port_b;
      op_b <= mode & running & port_b;
      op_write <= ~reading;
      op_read <= reading;
      op_value <= value;
      op_address <= address;
    end
  end

  assign bist_a_men = op_a;
  assign bist_a_wen = op_a & op_write;
  assign bist_a_ren = op_a & op_read;
  assign bist_a_addr = op_address;
  assign bist_a_din = {32{op_value}};
  assign bist_b_men = op_b;
  assign bist_b_wen = op_b & op_write;
  assign bist_b_ren = op_b & op_read;
  assign bist_b_addr = op_address;
  assign bist_b_din = {32{op_value}};

  // read check
  // a read clocked at edge n is compared at edge n + READ_LATENCY, which is 2
  // when the data pass through capture flops at the macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check <= '0;
      check_port_b <= '0;
      check_value <= '0;
    end else begin
      check <= READ_LATENCY'({check, (op_a | op_b) & op_read & mode});
      check_port_b <= READ_LATENCY'({check_port_b, op_b});
      check_value <= READ_LATENCY'({check_value, op_value});
    end
  end

  for (genvar m = 0; m < MACROS; m++) begin : g_compare
    assign mismatch[m] = |((check_port_b[READ_LATENCY-1] ? b_dout[32*m+:32] : a_dout[32*m+:32]) ^ {32{check_value[READ_LATENCY-1]}});
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= '0;
    end else if (launch) begin
      fail <= '0;
    end else if (check[READ_LATENCY-1]) begin
      fail <= fail | mismatch;
    end
  end

endmodule
