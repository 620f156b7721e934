module cfg_port (
  input  logic        cfg_clk,
  input  logic        cfg_side_rst_n,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  input  logic        clk,
  input  logic        clk_rst_n,
  output logic        access_valid,
  output logic        access_write,
  output logic [15:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] read_data
);

  logic        request;
  logic        request_write;
  logic [15:0] request_addr;
  logic [31:0] request_wdata;
  logic        request_seen;
  logic        ack_state;
  logic        ack_seen;

  // cfg side
  always_ff @(posedge cfg_clk or negedge cfg_side_rst_n) begin
    if (!cfg_side_rst_n) begin
      request <= 1'b0;
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      request <= cfg_req;
      cfg_ack <= ack_seen;
      if (ack_seen && !cfg_ack) begin
        cfg_rdata <= read_data;
      end
    end
  end

  // request fields, held from the rise of the request until the next one
  always_ff @(posedge cfg_clk) begin
    if (cfg_req && !request) begin
      request_write <= cfg_write;
      request_addr <= cfg_addr;
      request_wdata <= cfg_wdata;
    end
  end

  sync_2ff u_ack_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_side_rst_n),
    .d     (ack_state),
    .q     (ack_seen)
  );

  // clk side, reset by rst_n alone
  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (clk_rst_n),
    .d     (request),
    .q     (request_seen)
  );

  // one access per request
  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      access_valid <= 1'b0;
      ack_state <= 1'b0;
    end else begin
      access_valid <= request_seen && !ack_state && !access_valid;
      if (access_valid) begin
        ack_state <= 1'b1;
      end else if (!request_seen) begin
        ack_state <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request_seen && !ack_state && !access_valid) begin
      access_write <= request_write;
      access_addr <= request_addr;
      access_wdata <= request_wdata;
    end
  end

endmodule
