module sondrio_ref
  import sondrio_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  input  logic                            dv_valid,
  input  logic [DIES*SAMPLE_BITS-1:0]     dv_sample,
  input  logic [COLUMN_BITS-1:0]          dv_column,
  input  logic [3:0]                      dv_tag,

  output logic                            res_valid,
  output logic [11:0]                     res_reference,
  output logic [DIES*WEIGHT_BITS-1:0]     res_weight,
  output logic [11:0]                     res_scale,

  input  logic                            cfg_clk,
  input  logic                            cfg_rst_n,
  input  logic                            cfg_req,
  input  logic                            cfg_write,
  input  logic [15:0]                     cfg_addr,
  input  logic [31:0]                     cfg_wdata,
  output logic                            cfg_ack,
  output logic [31:0]                     cfg_rdata,

  input  logic                            tck,
  input  logic                            trst_n,
  input  logic                            tms,
  input  logic                            tdi,
  output logic                            tdo,

  input  logic                            test_mode,
  input  logic                            scan_en,
  input  logic [SCAN_CHAINS-1:0]          scan_in,
  output logic [SCAN_CHAINS-1:0]          scan_out
);

  logic                                   clk_rst_n;
  logic                                   cfg_own_rst_n;
  logic                                   tck_own_rst_n;
  logic                                   clk_rst_in_cfg_n;
  logic                                   clk_rst_in_tck_n;
  logic                                   tck_rst_in_clk_n;
  logic                                   cfg_side_rst_n;
  logic                                   tap_ctrl_rst_n;
  logic                                   bist_rst_n;

  logic                                   vector_accepted;
  logic                                   vector_dropped;
  logic [LANES-1:0]                       pix_slot;
  logic [LANES-1:0]                       pix_valid;
  logic [LANES-1:0][DIES*SAMPLE_BITS-1:0] pix_sample;
  logic [LANES-1:0][COLUMN_BITS-1:0]      pix_column;
  logic [LANES-1:0][1:0]                  pix_tag;

  logic [LANES-1:0]                       scale_req_valid;
  logic [LANES-1:0][COLUMN_BITS-1:0]      scale_req_column;
  logic [15:0]                            scale_rsp_data;

  logic [LANES-1:0]                       out_valid;
  logic [LANES-1:0][11:0]                 out_reference;
  logic [LANES-1:0][DIES*WEIGHT_BITS-1:0] out_weight;
  logic [LANES-1:0][11:0]                 out_scale;
  logic [LANES-1:0][COLUMN_BITS-1:0]      out_column;
  logic [LANES-1:0]                       out_scale_write;
  logic [LANES-1:0][15:0]                 out_scale_sum;

  logic                                   write_valid;
  logic [COLUMN_BITS-1:0]                 write_column;
  logic [15:0]                            write_sum;

  logic                                   access_valid;
  logic                                   access_write;
  logic [15:0]                            access_addr;
  logic [31:0]                            access_wdata;
  logic [31:0]                            read_data;

  logic                                   tbl_write;
  logic [4:0]                             tbl_index;
  logic [WEIGHT_BITS-1:0]                 tbl_data;
  logic [2:0]                             ctl_scale_shift;
  logic [11:0]                            ctl_scale_init;
  logic [11:0]                            ctl_scale_min;

  logic                                   ctrl_start;
  logic                                   ctrl_mode;
  logic                                   bist_start;
  logic                                   bist_mode;
  logic [LANES-1:0]                       lane_bist_done;
  logic [LANES-1:0][2:0]                  lane_bist_fail;
  logic                                   map_bist_done;
  logic [3:0]                             map_bist_fail;
  logic [17:0]                            mbist_status;

  // reset synchronizers, own domain
  reset_sync u_reset_clk (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (clk_rst_n)
  );

  reset_sync u_reset_cfg (
    .clk       (cfg_clk),
    .rst_n_in  (cfg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (cfg_own_rst_n)
  );

  reset_sync u_reset_tck (
    .clk       (tck),
    .rst_n_in  (trst_n),
    .test_mode (test_mode),
    .rst_n_out (tck_own_rst_n)
  );

  // reset synchronizers, other domain
  // cfg_rst_n is kept out of clk, because an asynchronous clear of the port's clk side
  // would drop access_valid part way through a clk cycle and split a register write.
  // A cfg_clk reset drops the request instead, and the clk side ends the transfer.
  reset_sync u_reset_clk_in_cfg (
    .clk       (cfg_clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (clk_rst_in_cfg_n)
  );

  reset_sync u_reset_clk_in_tck (
    .clk       (tck),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (clk_rst_in_tck_n)
  );

  reset_sync u_reset_tck_in_clk (
    .clk       (clk),
    .rst_n_in  (trst_n),
    .test_mode (test_mode),
    .rst_n_out (tck_rst_in_clk_n)
  );

  assign cfg_side_rst_n = cfg_own_rst_n && clk_rst_in_cfg_n;
  assign tap_ctrl_rst_n = tck_own_rst_n && clk_rst_in_tck_n;
  assign bist_rst_n = clk_rst_n && tck_rst_in_clk_n;

  // input and deal
  stream_in u_stream_in (
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .scan_en         (scan_en),
    .dv_valid        (dv_valid),
    .dv_sample       (dv_sample),
    .dv_column       (dv_column),
    .dv_tag          (dv_tag[1:0]),
    .vector_accepted (vector_accepted),
    .vector_dropped  (vector_dropped),
    .pix_slot        (pix_slot),
    .pix_valid       (pix_valid),
    .pix_sample      (pix_sample),
    .pix_column      (pix_column),
    .pix_tag         (pix_tag)
  );

  // lanes, north to south
  sondrio_lane u_lane0 (
    .clk              (clk),
    .rst_n            (clk_rst_n),
    .pix_slot         (pix_slot[0]),
    .pix_valid        (pix_valid[0]),
    .pix_sample       (pix_sample[0]),
    .pix_column       (pix_column[0]),
    .pix_tag          (pix_tag[0]),
    .scale_req_valid  (scale_req_valid[0]),
    .scale_req_column (scale_req_column[0]),
    .scale_rsp_data   (scale_rsp_data),
    .out_valid        (out_valid[0]),
    .out_reference    (out_reference[0]),
    .out_weight       (out_weight[0]),
    .out_scale        (out_scale[0]),
    .out_column       (out_column[0]),
    .out_scale_write  (out_scale_write[0]),
    .out_scale_sum    (out_scale_sum[0]),
    .tbl_write        (tbl_write),
    .tbl_index        (tbl_index),
    .tbl_data         (tbl_data),
    .ctl_scale_shift  (ctl_scale_shift),
    .ctl_scale_init   (ctl_scale_init),
    .ctl_scale_min    (ctl_scale_min),
    .bist_mode        (bist_mode),
    .bist_start       (bist_start),
    .bist_done        (lane_bist_done[0]),
    .bist_fail        (lane_bist_fail[0]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[0*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out         (scan_out[0*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  sondrio_lane u_lane1 (
    .clk              (clk),
    .rst_n            (clk_rst_n),
    .pix_slot         (pix_slot[1]),
    .pix_valid        (pix_valid[1]),
    .pix_sample       (pix_sample[1]),
    .pix_column       (pix_column[1]),
    .pix_tag          (pix_tag[1]),
    .scale_req_valid  (scale_req_valid[1]),
    .scale_req_column (scale_req_column[1]),
    .scale_rsp_data   (scale_rsp_data),
    .out_valid        (out_valid[1]),
    .out_reference    (out_reference[1]),
    .out_weight       (out_weight[1]),
    .out_scale        (out_scale[1]),
    .out_column       (out_column[1]),
    .out_scale_write  (out_scale_write[1]),
    .out_scale_sum    (out_scale_sum[1]),
    .tbl_write        (tbl_write),
    .tbl_index        (tbl_index),
    .tbl_data         (tbl_data),
    .ctl_scale_shift  (ctl_scale_shift),
    .ctl_scale_init   (ctl_scale_init),
    .ctl_scale_min    (ctl_scale_min),
    .bist_mode        (bist_mode),
    .bist_start       (bist_start),
    .bist_done        (lane_bist_done[1]),
    .bist_fail        (lane_bist_fail[1]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[1*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out         (scan_out[1*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  sondrio_lane u_lane2 (
    .clk              (clk),
    .rst_n            (clk_rst_n),
    .pix_slot         (pix_slot[2]),
    .pix_valid        (pix_valid[2]),
    .pix_sample       (pix_sample[2]),
    .pix_column       (pix_column[2]),
    .pix_tag          (pix_tag[2]),
    .scale_req_valid  (scale_req_valid[2]),
    .scale_req_column (scale_req_column[2]),
    .scale_rsp_data   (scale_rsp_data),
    .out_valid        (out_valid[2]),
    .out_reference    (out_reference[2]),
    .out_weight       (out_weight[2]),
    .out_scale        (out_scale[2]),
    .out_column       (out_column[2]),
    .out_scale_write  (out_scale_write[2]),
    .out_scale_sum    (out_scale_sum[2]),
    .tbl_write        (tbl_write),
    .tbl_index        (tbl_index),
    .tbl_data         (tbl_data),
    .ctl_scale_shift  (ctl_scale_shift),
    .ctl_scale_init   (ctl_scale_init),
    .ctl_scale_min    (ctl_scale_min),
    .bist_mode        (bist_mode),
    .bist_start       (bist_start),
    .bist_done        (lane_bist_done[2]),
    .bist_fail        (lane_bist_fail[2]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[2*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out         (scan_out[2*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  sondrio_lane u_lane3 (
    .clk              (clk),
    .rst_n            (clk_rst_n),
    .pix_slot         (pix_slot[3]),
    .pix_valid        (pix_valid[3]),
    .pix_sample       (pix_sample[3]),
    .pix_column       (pix_column[3]),
    .pix_tag          (pix_tag[3]),
    .scale_req_valid  (scale_req_valid[3]),
    .scale_req_column (scale_req_column[3]),
    .scale_rsp_data   (scale_rsp_data),
    .out_valid        (out_valid[3]),
    .out_reference    (out_reference[3]),
    .out_weight       (out_weight[3]),
    .out_scale        (out_scale[3]),
    .out_column       (out_column[3]),
    .out_scale_write  (out_scale_write[3]),
    .out_scale_sum    (out_scale_sum[3]),
    .tbl_write        (tbl_write),
    .tbl_index        (tbl_index),
    .tbl_data         (tbl_data),
    .ctl_scale_shift  (ctl_scale_shift),
    .ctl_scale_init   (ctl_scale_init),
    .ctl_scale_min    (ctl_scale_min),
    .bist_mode        (bist_mode),
    .bist_start       (bist_start),
    .bist_done        (lane_bist_done[3]),
    .bist_fail        (lane_bist_fail[3]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[3*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out         (scan_out[3*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  // scale map
  scale_map u_scale_map (
    .clk          (clk),
    .rst_n        (clk_rst_n),
    .req_valid    (scale_req_valid),
    .req_column   (scale_req_column),
    .rsp_data     (scale_rsp_data),
    .write_valid  (write_valid),
    .write_column (write_column),
    .write_sum    (write_sum),
    .bist_rst_n   (bist_rst_n),
    .bist_mode    (bist_mode),
    .bist_start   (bist_start),
    .bist_done    (map_bist_done),
    .bist_fail    (map_bist_fail)
  );

  // merge and output
  merge_out u_merge_out (
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .out_valid       (out_valid),
    .out_reference   (out_reference),
    .out_weight      (out_weight),
    .out_scale       (out_scale),
    .out_column      (out_column),
    .out_scale_write (out_scale_write),
    .out_scale_sum   (out_scale_sum),
    .write_valid     (write_valid),
    .write_column    (write_column),
    .write_sum       (write_sum),
    .res_valid       (res_valid),
    .res_reference   (res_reference),
    .res_weight      (res_weight),
    .res_scale       (res_scale)
  );

  // register port and bank
  cfg_port u_cfg_port (
    .cfg_clk        (cfg_clk),
    .cfg_side_rst_n (cfg_side_rst_n),
    .cfg_req        (cfg_req),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .clk            (clk),
    .clk_rst_n      (clk_rst_n),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .read_data      (read_data)
  );

  reg_bank u_reg_bank (
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .access_valid    (access_valid),
    .access_write    (access_write),
    .access_addr     (access_addr),
    .access_wdata    (access_wdata),
    .read_data       (read_data),
    .vector_accepted (vector_accepted),
    .vector_dropped  (vector_dropped),
    .tbl_write       (tbl_write),
    .tbl_index       (tbl_index),
    .tbl_data        (tbl_data),
    .ctl_scale_shift (ctl_scale_shift),
    .ctl_scale_init  (ctl_scale_init),
    .ctl_scale_min   (ctl_scale_min)
  );

  // test access port and memory test control
  jtag_tap u_jtag_tap (
    .tck          (tck),
    .rst_n        (tck_own_rst_n),
    .ctrl_rst_n   (tap_ctrl_rst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .mbist_start  (ctrl_start),
    .mbist_mode   (ctrl_mode),
    .mbist_status (mbist_status)
  );

  top_mbist u_top_mbist (
    .clk         (clk),
    .clk_rst_n   (bist_rst_n),
    .tck         (tck),
    .tck_rst_n   (tap_ctrl_rst_n),
    .ctrl_start  (ctrl_start),
    .ctrl_mode   (ctrl_mode),
    .bist_start  (bist_start),
    .bist_mode   (bist_mode),
    .engine_done ({map_bist_done, lane_bist_done}),
    .engine_fail ({map_bist_fail, lane_bist_fail}),
    .status      (mbist_status)
  );

  // the top's own chains are stitched by the flow
  assign scan_out[SCAN_CHAINS-1 -: 2] = 2'b00;

endmodule
