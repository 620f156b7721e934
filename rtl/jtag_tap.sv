module jtag_tap
  import sondrio_pkg::*;
(
  input  logic        tck,
  input  logic        rst_n,
  input  logic        ctrl_rst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  output logic        mbist_start,
  output logic        mbist_mode,
  input  logic [17:0] mbist_status
);

  localparam logic [3:0] TEST_LOGIC_RESET = 4'h0;
  localparam logic [3:0] RUN_TEST_IDLE = 4'h1;
  localparam logic [3:0] SELECT_DR = 4'h2;
  localparam logic [3:0] CAPTURE_DR = 4'h3;
  localparam logic [3:0] SHIFT_DR = 4'h4;
  localparam logic [3:0] EXIT1_DR = 4'h5;
  localparam logic [3:0] PAUSE_DR = 4'h6;
  localparam logic [3:0] EXIT2_DR = 4'h7;
  localparam logic [3:0] UPDATE_DR = 4'h8;
  localparam logic [3:0] SELECT_IR = 4'h9;
  localparam logic [3:0] CAPTURE_IR = 4'hA;
  localparam logic [3:0] SHIFT_IR = 4'hB;
  localparam logic [3:0] EXIT1_IR = 4'hC;
  localparam logic [3:0] PAUSE_IR = 4'hD;
  localparam logic [3:0] EXIT2_IR = 4'hE;
  localparam logic [3:0] UPDATE_IR = 4'hF;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;

  logic [3:0]  state;
  logic [3:0]  state_next;
  logic [3:0]  ir_shift;
  logic [3:0]  instruction;
  logic [31:0] dr_shift;
  logic [31:0] dr_capture;
  logic [31:0] dr_shifted;

  // state machine
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: state_next = tms ? UPDATE_IR : SHIFT_IR;
      default: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // instruction register
  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      ir_shift <= 4'b0001;
      instruction <= IR_IDCODE;
    end else begin
      case (state)
        TEST_LOGIC_RESET: instruction <= IR_IDCODE;
        CAPTURE_IR: ir_shift <= 4'b0001;
        SHIFT_IR: ir_shift <= {tdi, ir_shift[3:1]};
        UPDATE_IR: instruction <= ir_shift;
        default: ;
      endcase
    end
  end

  // data registers share one shift register, entered at the selected length
  always_comb begin
    case (instruction)
      IR_IDCODE: begin
        dr_capture = IDCODE_VALUE;
        dr_shifted = {tdi, dr_shift[31:1]};
      end
      IR_MBIST_CTRL: begin
        dr_capture = {30'd0, mbist_mode, mbist_start};
        dr_shifted = {30'd0, tdi, dr_shift[1]};
      end
      IR_MBIST_STATUS: begin
        dr_capture = {14'd0, mbist_status};
        dr_shifted = {14'd0, tdi, dr_shift[17:1]};
      end
      default: begin
        dr_capture = 32'd0;
        dr_shifted = {31'd0, tdi};
      end
    endcase
  end

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      dr_shift <= dr_capture;
    end else if (state == SHIFT_DR) begin
      dr_shift <= dr_shifted;
    end
  end

  // mbist control, also cleared by rst_n and in test-logic-reset
  always_ff @(posedge tck or negedge ctrl_rst_n) begin
    if (!ctrl_rst_n) begin
      mbist_start <= 1'b0;
      mbist_mode <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      mbist_start <= 1'b0;
      mbist_mode <= 1'b0;
    end else if (state == UPDATE_DR && instruction == IR_MBIST_CTRL) begin
      mbist_start <= dr_shift[0];
      mbist_mode <= dr_shift[1];
    end
  end

  // test data out on the falling edge
  always_ff @(negedge tck or negedge rst_n) begin
    if (!rst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
