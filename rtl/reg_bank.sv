// Register port, clk_reg side of the four-phase handshake into clk_core.
// When the port is idle and a request arrives, we hold the write flag, address
// and data in registers without reset and raise the level xfer_req. The core's
// xfer_ack comes back through a synchronizer and raises reg_ack with the read
// data; both sides then return to idle. A core reset, seen through a
// synchronizer of rst_core_n, ends a transfer the core has not acknowledged and
// marks the request stale, so that its write cannot clear CFG_LOST.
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
  output logic        xfer_stale,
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
  // rst_core_n is sampled like any other foreign level, so the flag rises two
  // or three edges after the reset begins, and every register that it steers
  // sees the same value at an edge. The reset is at least 100 ns long, so the
  // flag acts while the core is still in reset. It stays set for two edges
  // past the synchronized release, by which time an acknowledge from before
  // the reset has left the acknowledge synchronizer. After a reset of this
  // side the flag is set too, until rst_core_n has been sampled high.
  logic       core_running;
  logic [1:0] core_hold;
  logic       core_in_reset;

  sync_bit #(
    .RESET_VALUE (1'b0)
  ) u_sync_core_reset (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (rst_core_n),
    .q     (core_running)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_hold <= 2'd2;
    end else if (!core_running) begin
      core_hold <= 2'd2;
    end else if (core_hold != 2'd0) begin
      core_hold <= core_hold - 2'd1;
    end
  end

  assign core_in_reset = !core_running || (core_hold != 2'd0);

  // Stale request
  // A request that is high at an edge while the flag is set stays stale until
  // the host lowers it. Its write is still carried out, but it leaves CFG_LOST
  // set.
  logic stale;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stale <= 1'b0;
    end else if (!request) begin
      stale <= 1'b0;
    end else if (core_in_reset) begin
      stale <= 1'b1;
    end
  end

  // Acknowledge synchronizer
  // Two stages after the synchronizer make the acknowledge slower than the
  // core-reset flag, so an acknowledge that is still in the synchronizer when
  // a core reset begins is held off.
  logic       ack_sync;
  logic [1:0] ack_delay;
  logic       ack_seen;

  sync_bit #(
    .RESET_VALUE (1'b0)
  ) u_sync_ack (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (xfer_ack),
    .q     (ack_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_delay <= 2'b00;
    end else begin
      ack_delay <= {ack_delay[0], ack_sync};
    end
  end

  assign ack_seen = ack_delay[1];

  // Handshake
  // The state is {xfer_req, reg_ack}: idle, request, acknowledge, release.
  // The flag drops xfer_req while the core is still in reset. From request the
  // port goes back to idle and starts the transfer again, marked stale, once
  // the flag clears. From acknowledge it goes to release, because the host
  // already counts that write as done.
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
      end else if (xfer_req && (core_in_reset || (reg_ack && !request))) begin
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
      xfer_stale <= stale;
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
