module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic released;

  sync_2ff #(.RESET_VALUE(1'b0)) u_sync (
    .clk   (clk),
    .rst_n (rst_n_in),
    .d     (1'b1),
    .q     (released)
  );

  // scan test drives the reset straight from its port
  assign rst_n_out = test_mode ? rst_n_in : released;

endmodule
