module lane_tile_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        slot,
  input  logic [95:0] write_data,
  output logic [95:0] read_data,
  input  logic        bist_mode,
  output logic        bist_ready,
  input  logic        bist_a_men,
  input  logic        bist_a_wen,
  input  logic        bist_a_ren,
  input  logic [8:0]  bist_a_addr,
  input  logic [31:0] bist_a_din,
  input  logic        bist_b_men,
  input  logic        bist_b_wen,
  input  logic        bist_b_ren,
  input  logic [8:0]  bist_b_addr,
  input  logic [31:0] bist_b_din,
  output logic [95:0] bist_a_dout,
  output logic [95:0] bist_b_dout
);

  localparam int MACROS = 3;

  logic [8:0]  address;
  logic [2:0]  bist_delay;
  logic        bist_enable;
  logic        access;
  logic [95:0] a_dout;
  logic [95:0] b_dout;
  logic [95:0] a_capture;
  logic [95:0] b_capture;

  // ping-pong address, port B on the other tile
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address <= '0;
    end else if (slot) begin
      address <= address + 9'd1;
    end
  end

  // BIST handover
  // the macros allow no access in the cycle before or after a change of
  // BIST_EN, so BIST_EN follows bist_mode by two cycles and the functional
  // ports wait three cycles after bist_mode falls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_delay <= '0;
    end else begin
      bist_delay <= {bist_delay[1:0], bist_mode};
    end
  end

  assign bist_enable = bist_delay[1];
  assign bist_ready = bist_mode & bist_delay[0] & bist_delay[1];
  assign access = slot & ~bist_mode & ~|bist_delay;

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    sram_2p_512x32 u_sram (
      .clk         (clk),
      .bist_en     (bist_enable),
      .a_men       (access),
      .a_wen       (1'b1),
      .a_ren       (1'b0),
      .a_addr      (address),
      .a_din       (write_data[32*m+:32]),
      .a_bm        (32'hFFFF_FFFF),
      .a_dout      (a_dout[32*m+:32]),
      .b_men       (access),
      .b_wen       (1'b0),
      .b_ren       (1'b1),
      .b_addr      ({~address[8], address[7:0]}),
      .b_din       (32'd0),
      .b_bm        (32'd0),
      .b_dout      (b_dout[32*m+:32]),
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

  // capture at the macro pins
  always_ff @(posedge clk) begin
    a_capture <= a_dout;
    b_capture <= b_dout;
  end

  assign read_data = b_capture;
  assign bist_a_dout = a_capture;
  assign bist_b_dout = b_capture;

endmodule
