module top_mbist (
  input  logic        clk,
  input  logic        clk_rst_n,
  input  logic        tck,
  input  logic        tck_rst_n,

  input  logic        ctrl_start,
  input  logic        ctrl_mode,
  output logic        bist_start,
  output logic        bist_mode,

  input  logic [4:0]  engine_done,
  input  logic [15:0] engine_fail,
  output logic [17:0] status
);

  logic        start_held;
  logic        started;
  logic        done;
  logic [15:0] fail;
  logic        done_seen;
  logic [15:0] fail_seen;

  // control into clk
  sync_2ff u_start_sync (
    .clk   (clk),
    .rst_n (clk_rst_n),
    .d     (ctrl_start),
    .q     (bist_start)
  );

  sync_2ff u_mode_sync (
    .clk   (clk),
    .rst_n (clk_rst_n),
    .d     (ctrl_mode),
    .q     (bist_mode)
  );

  // status back into tck
  // status is passed on only once a start has been seen since the last reset of either
  // domain, because trst_n does not reach the lane engines
  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      start_held <= 1'b0;
      started <= 1'b0;
      done <= 1'b0;
      fail <= '0;
    end else begin
      start_held <= bist_start;
      if (bist_mode && bist_start && !start_held) begin
        started <= 1'b1;
      end
      done <= started && &engine_done;
      fail <= started ? engine_fail : 16'd0;
    end
  end

  sync_2ff u_done_sync (
    .clk   (tck),
    .rst_n (tck_rst_n),
    .d     (done),
    .q     (done_seen)
  );

  for (genvar macro = 0; macro < 16; macro++) begin : fail_sync
    sync_2ff u_sync (
      .clk   (tck),
      .rst_n (tck_rst_n),
      .d     (fail[macro]),
      .q     (fail_seen[macro])
    );
  end

  assign status = {fail_seen, |fail_seen, done_seen};

endmodule
