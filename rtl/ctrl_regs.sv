// Control, status and scale registers, clk_core side of the register port.
// A synchronized xfer_req makes us carry out one access with the fields that
// reg_bank holds, capture the read data and raise xfer_ack until the request
// falls. The handshake state is cleared while the register port is in reset,
// the configuration only by the core reset.
module ctrl_regs (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             rst_reg_n,

  input  logic             xfer_req,
  output logic             xfer_ack,
  input  logic             xfer_wr,
  input  logic [7:0]       xfer_addr,
  input  logic [31:0]      xfer_wdata,
  input  logic             xfer_stale,
  output logic [31:0]      xfer_rdata,

  output logic             start,
  output logic             busy,
  output logic [7:0][15:0] scale,
  output logic [7:0][4:0]  shift,

  input  logic             layer_done,
  input  logic             err_tag,
  input  logic             err_wgt,
  input  logic [9:0]       wgt_valid
);

  localparam logic [7:0]  ADDR_CTRL   = 8'h00;
  localparam logic [7:0]  ADDR_STATUS = 8'h01;
  localparam logic [7:0]  ADDR_ID     = 8'h02;
  localparam logic [7:0]  ADDR_LAYERS = 8'h03;
  localparam logic [4:0]  ADDR_SCALE  = 5'b00010;
  localparam logic [31:0] BLOCK_ID    = 32'h4246_504E;

  // Crossing inputs
  logic request;
  logic reg_port_running;

  sync_bit #(
    .RESET_VALUE (1'b0)
  ) u_sync_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (xfer_req),
    .q     (request)
  );

  sync_bit #(
    .RESET_VALUE (1'b0)
  ) u_sync_reg_reset (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (rst_reg_n),
    .q     (reg_port_running)
  );

  // Handshake
  logic access;

  assign access = request && !xfer_ack && reg_port_running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xfer_ack <= 1'b0;
    end else if (!reg_port_running) begin
      xfer_ack <= 1'b0;
    end else if (access) begin
      xfer_ack <= 1'b1;
    end else if (!request) begin
      xfer_ack <= 1'b0;
    end
  end

  // Decode
  logic       write;
  logic       select_scale;
  logic [2:0] scale_index;
  logic       start_write;
  logic       layer_running;
  logic       refused;
  logic       start_no_weights;
  logic       start_accepted;
  logic       scale_accepted;
  logic [6:1] status_clear;

  assign write = access && xfer_wr;
  assign select_scale = (xfer_addr[7:3] == ADDR_SCALE);
  assign scale_index = xfer_addr[2:0];
  assign start_write = write && (xfer_addr == ADDR_CTRL) && xfer_wdata[0];

  // An accepted START is pending in the cycle before busy rises, so it counts as running.
  assign layer_running = busy || start;

  assign refused = layer_running && (start_write || (write && select_scale));
  assign start_no_weights = start_write && !layer_running && !(&wgt_valid);
  assign start_accepted = start_write && !layer_running && (&wgt_valid);
  assign scale_accepted = write && select_scale && !layer_running;
  // A stale write was raised before a core reset ended, so it must not clear the
  // CFG_LOST that this reset set.
  assign status_clear = (write && (xfer_addr == ADDR_STATUS))
                      ? {xfer_wdata[6:3], xfer_wdata[2] && !xfer_stale, xfer_wdata[1]} : 6'd0;

  // Layer control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start <= 1'b0;
      busy <= 1'b0;
    end else begin
      start <= start_accepted;
      if (start) begin
        busy <= 1'b1;
      end else if (layer_done) begin
        busy <= 1'b0;
      end
    end
  end

  // Status
  // A bit set in the same cycle as a write clears it stays set.
  logic        done;
  logic        cfg_lost;
  logic        err_tag_seen;
  logic        err_refused;
  logic        err_start;
  logic        err_wgt_seen;
  logic [15:0] layers;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      cfg_lost <= 1'b1;
      err_tag_seen <= 1'b0;
      err_refused <= 1'b0;
      err_start <= 1'b0;
      err_wgt_seen <= 1'b0;
      layers <= 16'd0;
    end else begin
      done <= layer_done || (done && !status_clear[1]);
      cfg_lost <= cfg_lost && !status_clear[2];
      err_tag_seen <= err_tag || (err_tag_seen && !status_clear[3]);
      err_refused <= refused || (err_refused && !status_clear[4]);
      err_start <= start_no_weights || (err_start && !status_clear[5]);
      err_wgt_seen <= err_wgt || (err_wgt_seen && !status_clear[6]);
      if (layer_done) begin
        layers <= layers + 16'd1;
      end
    end
  end

  // Scale registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scale <= '0;
      shift <= '0;
    end else if (scale_accepted) begin
      scale[scale_index] <= xfer_wdata[15:0];
      shift[scale_index] <= xfer_wdata[20:16];
    end
  end

  // Read data
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    if (xfer_addr == ADDR_STATUS) begin
      read_value = {6'd0, wgt_valid, 9'd0, err_wgt_seen, err_start, err_refused, err_tag_seen,
                    cfg_lost, done, busy};
    end else if (xfer_addr == ADDR_ID) begin
      read_value = BLOCK_ID;
    end else if (xfer_addr == ADDR_LAYERS) begin
      read_value = {16'd0, layers};
    end else if (select_scale) begin
      read_value = {11'd0, shift[scale_index], scale[scale_index]};
    end
  end

  // Held until the next access, so it is stable while xfer_ack is high.
  always_ff @(posedge clk) begin
    if (access) begin
      xfer_rdata <= read_value;
    end
  end

endmodule
