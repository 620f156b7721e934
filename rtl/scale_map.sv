module scale_map
  import sondrio_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic [LANES-1:0]                  req_valid,
  input  logic [LANES-1:0][COLUMN_BITS-1:0] req_column,
  output logic [15:0]                       rsp_data,

  input  logic                              write_valid,
  input  logic [COLUMN_BITS-1:0]            write_column,
  input  logic [15:0]                       write_sum,

  input  logic                              bist_rst_n,
  input  logic                              bist_mode,
  input  logic                              bist_start,
  output logic                              bist_done,
  output logic [3:0]                        bist_fail
);

  localparam int BANKS = 4;

  logic [COLUMN_BITS-1:0] request_column;
  logic                   read_valid;
  logic [COLUMN_BITS-1:0] read_column;
  logic                   collision;
  logic                   bist_mode_held;
  logic                   bist_en;
  logic                   functional;

  logic [1:0]             capture_bank;
  logic                   capture_half;
  logic                   capture_port_b;
  logic [1:0]             select_bank;
  logic                   select_half;

  logic [BANKS-1:0]       a_men;
  logic [BANKS-1:0]       b_men;
  logic [BANKS-1:0]       b_ren;
  logic [31:0]            b_mask;
  logic [BANKS*32-1:0]    a_dout;
  logic [BANKS*32-1:0]    b_dout;
  logic [BANKS-1:0][31:0] captured;
  logic [31:0]            selected;

  logic                   bist_a_men;
  logic                   bist_a_wen;
  logic                   bist_a_ren;
  logic [8:0]             bist_a_addr;
  logic [31:0]            bist_a_din;
  logic                   bist_b_men;
  logic                   bist_b_wen;
  logic                   bist_b_ren;
  logic [8:0]             bist_b_addr;
  logic [31:0]            bist_b_din;

  // request select
  // a lane asks with a one-cycle pulse for a valid slot only, and no two slots share a
  // cycle, so the pulse itself selects the column
  always_comb begin
    request_column = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (req_valid[lane]) begin
        request_column = request_column | req_column[lane];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= |req_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_column <= request_column;
  end

  requests_never_overlap : assert property (
    @(posedge clk) disable iff (!rst_n)
    (req_valid & (req_valid - 1'b1)) == '0
  );

  // bist handover
  // functional enables stay low for one cycle on either side of a change of bist_en
  always_ff @(posedge clk or negedge bist_rst_n) begin
    if (!bist_rst_n) begin
      bist_mode_held <= 1'b0;
    end else begin
      bist_mode_held <= bist_mode;
    end
  end

  assign bist_en = bist_mode_held;
  assign functional = !bist_mode && !bist_mode_held;

  // port enables
  assign collision = read_valid && write_valid && read_column[11:1] == write_column[11:1];
  assign b_mask = write_column[0] ? 32'hFFFF_0000 : 32'h0000_FFFF;

  for (genvar bank = 0; bank < BANKS; bank++) begin : bank_enable
    assign a_men[bank] = functional && read_valid && !collision && read_column[11:10] == 2'(bank);
    assign b_men[bank] = functional && write_valid && write_column[11:10] == 2'(bank);
    assign b_ren[bank] = b_men[bank] && collision;

    ports_never_share_word : assert property (
      @(posedge clk) disable iff (!rst_n)
      !(a_men[bank] && b_men[bank] && read_column[9:1] == write_column[9:1])
    );
  end

  // macros
  for (genvar bank = 0; bank < BANKS; bank++) begin : bank_sram
    sram_2p_512x32 u_sram (
      .clk         (clk),
      .bist_en     (bist_en),
      .a_men       (a_men[bank]),
      .a_wen       (1'b0),
      .a_ren       (a_men[bank]),
      .a_addr      (read_column[9:1]),
      .a_din       (32'd0),
      .a_bm        (32'd0),
      .a_dout      (a_dout[bank*32 +: 32]),
      .b_men       (b_men[bank]),
      .b_wen       (b_men[bank]),
      .b_ren       (b_ren[bank]),
      .b_addr      (write_column[9:1]),
      .b_din       ({write_sum, write_sum}),
      .b_bm        (b_mask),
      .b_dout      (b_dout[bank*32 +: 32]),
      .bist_a_men  (bist_a_men),
      .bist_a_wen  (bist_a_wen),
      .bist_a_ren  (bist_a_ren),
      .bist_a_addr (bist_a_addr),
      .bist_a_din  (bist_a_din),
      .bist_b_men  (bist_b_men),
      .bist_b_wen  (bist_b_wen),
      .bist_b_ren  (bist_b_ren),
      .bist_b_addr (bist_b_addr),
      .bist_b_din  (bist_b_din)
    );
  end

  // read data at the macro pins
  // port B is read only by a write-through or by the memory test's second pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_port_b <= 1'b0;
    end else begin
      capture_port_b <= bist_en ? bist_b_ren : collision;
    end
  end

  always_ff @(posedge clk) begin
    capture_bank <= read_column[11:10];
    capture_half <= read_column[0];
    select_bank <= capture_bank;
    select_half <= capture_half;
  end

  // only the port select stands between the pins and these flops, because the read
  // access leaves about 0.9 ns at the slow corner
  for (genvar bank = 0; bank < BANKS; bank++) begin : bank_capture
    always_ff @(posedge clk) begin
      captured[bank] <= capture_port_b ? b_dout[bank*32 +: 32] : a_dout[bank*32 +: 32];
    end
  end

  // bank and half select, response
  assign selected = captured[select_bank];

  always_ff @(posedge clk) begin
    rsp_data <= select_half ? selected[31:16] : selected[15:0];
  end

  // memory test
  // the engine checks the capture flops, which hold whichever port was read, and gets
  // the same word on both of its inputs two edges after the read
  mbist_engine #(
    .MACROS       (BANKS),
    .READ_LATENCY (2)
  ) u_mbist (
    .clk         (clk),
    .rst_n       (bist_rst_n),
    .mode        (bist_en),
    .start       (bist_start),
    .done        (bist_done),
    .fail        (bist_fail),
    .bist_a_men  (bist_a_men),
    .bist_a_wen  (bist_a_wen),
    .bist_a_ren  (bist_a_ren),
    .bist_a_addr (bist_a_addr),
    .bist_a_din  (bist_a_din),
    .bist_b_men  (bist_b_men),
    .bist_b_wen  (bist_b_wen),
    .bist_b_ren  (bist_b_ren),
    .bist_b_addr (bist_b_addr),
    .bist_b_din  (bist_b_din),
    .a_dout      (captured),
    .b_dout      (captured)
  );

endmodule
