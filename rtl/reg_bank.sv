// Register port, clk_reg side of the four-phase handshake into clk_core.
// When the port is idle and a request arrives, we hold the write flag, address
// and data in registers without reset and raise the level xfer_req. The core's
// xfer_ack comes back through a synchronizer and raises reg_ack with the read
// data; both sides then return to idle. A flag set by rst_core_n keeps the port
// from starting or acknowledging a transfer until the core has left its reset.
module reg_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_core_n,

  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_wr,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  output logic        xfer_req,
  input  logic        xfer_ack,
  output logic        xfer_wr,
  output logic [7:0]  xfer_addr,
  output logic [31:0] xfer_wdata,
  input  logic [31:0] xfer_rdata
);

  // Request input
  logic request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= reg_req;
    end
  end

  // Core reset flag
  // The flag stays set two cycles past the synchronized release, so an
  // acknowledge raised before the core reset has left the acknowledge
  // synchronizer by then, whatever the length of the reset pulse.
  logic       core_released;
  logic [1:0] core_hold;
  logic       core_in_reset;

  sync_bit #(
    .RESET_VALUE (1'b0)
  ) u_sync_core_reset (
    .clk   (clk),
    .rst_n (rst_core_n),
    .d     (1'b1),
    .q     (core_released)
  );

  // rst_core_n is released at any phase of clk, which cannot upset core_hold,
  // because it holds its reset value until core_released rises two edges later.
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_hold <= 2'd2;
    end else if (core_released && (core_hold != 2'd0)) begin
      core_hold <= core_hold - 2'd1;
    end
  end

  assign core_in_reset = (core_hold != 2'd0);

  // Acknowledge synchronizer
  logic ack_seen;

  sync_bit #(
    .RESET_VALUE (1'b0)
  ) u_sync_ack (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (xfer_ack),
    .q     (ack_seen)
  );

  // Handshake
  // The state is {xfer_req, reg_ack}: idle, request, acknowledge, release.
  // A core reset after the acknowledge drops xfer_req at once, because the core
  // would otherwise carry out the same write again once it leaves its reset.
  // reg_ack then stays high until reg_req falls.
  logic transfer_start;
  logic transfer_done;

  assign transfer_start = !xfer_req && !reg_ack && request && !ack_seen && !core_in_reset;
  assign transfer_done = xfer_req && !reg_ack && ack_seen && !core_in_reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xfer_req <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (transfer_start) begin
        xfer_req <= 1'b1;
      end else if (xfer_req && reg_ack && (!request || core_in_reset)) begin
        xfer_req <= 1'b0;
      end

      if (transfer_done) begin
        reg_ack <= 1'b1;
      end else if (!xfer_req && reg_ack && !ack_seen && !request) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // Held request
  // No reset here: a reset of this side alone must not change what the core
  // may be reading, and the fields are loaded only while the core is idle.
  always_ff @(posedge clk) begin
    if (transfer_start) begin
      xfer_wr <= reg_wr;
      xfer_addr <= reg_addr;
      xfer_wdata <= reg_wdata;
    end
  end

  // Read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else if (transfer_done) begin
      reg_rdata <= xfer_rdata;
    end
  end

endmodule
