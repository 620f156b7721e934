module reg_bank
  import sondrio_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic                           access_valid,
  input  logic                           access_write,
  input  logic [15:0]                    access_addr,
  input  logic [31:0]                    access_wdata,
  output logic [31:0]                    read_data,

  input  logic                           vector_accepted,
  input  logic                           vector_dropped,

  output logic                           tbl_write,
  output logic [4:0]                     tbl_index,
  output logic [WEIGHT_BITS-1:0]         tbl_data,
  output logic [2:0]                     ctl_scale_shift,
  output logic [11:0]                    ctl_scale_init,
  output logic [11:0]                    ctl_scale_min
);

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0001;
  localparam logic [15:0] ADDR_SCALE_SHIFT = 16'h0002;
  localparam logic [15:0] ADDR_SCALE_INIT = 16'h0003;
  localparam logic [15:0] ADDR_SCALE_MIN = 16'h0004;
  localparam logic [15:0] ADDR_SLOT_DROPS = 16'h0005;
  localparam logic [10:0] WEIGHT_PAGE = 11'h002;
  localparam int BUSY_BITS = $clog2(LATENCY + 1);

  logic [BUSY_BITS-1:0]                           busy_count;
  logic [15:0]                                    slot_drops;
  logic                                           busy;
  logic [TABLE_ENTRIES-1:0][WEIGHT_BITS-1:0]      weight;
  logic                                           write;
  logic                                           weight_hit;
  logic [31:0]                                    lookup;

  assign write = access_valid && access_write;
  assign weight_hit = access_addr[15:5] == WEIGHT_PAGE;

  // busy window
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_count <= '0;
    end else if (vector_accepted) begin
      busy_count <= BUSY_BITS'(LATENCY);
    end else if (busy) begin
      busy_count <= busy_count - 1'b1;
    end
  end

  assign busy = busy_count != '0;

  // dropped vectors, saturating
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_drops <= '0;
    end else if (vector_dropped && slot_drops != 16'hFFFF) begin
      slot_drops <= slot_drops + 16'd1;
    end
  end

  // scale settings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctl_scale_shift <= 3'd3;
      ctl_scale_init <= 12'd16;
      ctl_scale_min <= 12'd1;
    end else if (write) begin
      if (access_addr == ADDR_SCALE_SHIFT) begin
        ctl_scale_shift <= access_wdata[2:0] > 3'd4 ? 3'd4 : access_wdata[2:0];
      end
      if (access_addr == ADDR_SCALE_INIT) begin
        ctl_scale_init <= access_wdata[11:0];
      end
      if (access_addr == ADDR_SCALE_MIN) begin
        ctl_scale_min <= access_wdata[11:0];
      end
    end
  end

  // weight table, reset to the huber table
  for (genvar index = 0; index < TABLE_ENTRIES; index++) begin : table_entry
    localparam logic [WEIGHT_BITS-1:0] HUBER = index <= 6 ? 6'd32 : 6'((192 + index / 2) / index);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        weight[index] <= HUBER;
      end else if (write && weight_hit && access_addr[4:0] == 5'(index)) begin
        weight[index] <= access_wdata[WEIGHT_BITS-1:0];
      end
    end
  end

  // table broadcast to the lanes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tbl_write <= 1'b0;
      tbl_index <= '0;
      tbl_data <= '0;
    end else begin
      tbl_write <= write && weight_hit;
      if (write && weight_hit) begin
        tbl_index <= access_addr[4:0];
        tbl_data <= access_wdata[WEIGHT_BITS-1:0];
      end
    end
  end

  // read
  always_comb begin
    lookup = '0;
    case (access_addr)
      ADDR_ID: lookup = ID_VALUE;
      ADDR_STATUS: lookup[0] = busy;
      ADDR_SCALE_SHIFT: lookup[2:0] = ctl_scale_shift;
      ADDR_SCALE_INIT: lookup[11:0] = ctl_scale_init;
      ADDR_SCALE_MIN: lookup[11:0] = ctl_scale_min;
      ADDR_SLOT_DROPS: lookup[15:0] = slot_drops;
      default: begin
        if (weight_hit) begin
          lookup[WEIGHT_BITS-1:0] = weight[access_addr[4:0]];
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else if (access_valid) begin
      read_data <= access_write ? 32'd0 : lookup;
    end
  end

endmodule
