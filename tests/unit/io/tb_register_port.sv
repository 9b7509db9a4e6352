// Register port across the two clocks: reg_bank, ctrl_regs and both reset synchronizers
`timescale 1ps / 1ps

module tb_register_port;

  localparam time CORE_PERIOD = 7692;
  localparam time REG_PERIOD = 20000;
  localparam time INPUT_DELAY = 8000;
  localparam time RESET_LENGTH = 100000;
  localparam time ACK_TIMEOUT = 2000000;
  localparam time CLEAR_DELAY = 100000;
  localparam time QUIET_TIME = 200000;
  localparam time RUN_TIMEOUT = 64'd5_000_000_000;

  localparam logic [7:0] ADDR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h01;
  localparam logic [7:0] ADDR_ID = 8'h02;
  localparam logic [7:0] ADDR_LAYERS = 8'h03;
  localparam logic [7:0] ADDR_SCALE = 8'h10;

  localparam int BIT_BUSY = 0;
  localparam int BIT_DONE = 1;
  localparam int BIT_CFG_LOST = 2;
  localparam int BIT_ERR_TAG = 3;
  localparam int BIT_ERR_REFUSED = 4;
  localparam int BIT_ERR_START = 5;

  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_reg_n = 1'b1;
  logic rst_n;
  logic rst_reg_sync_n;

  logic        reg_req = 1'b0;
  logic        reg_ack;
  logic        reg_wr = 1'b0;
  logic [7:0]  reg_addr = 8'd0;
  logic [31:0] reg_wdata = 32'd0;
  logic [31:0] reg_rdata;

  logic        xfer_req;
  logic        xfer_ack;
  logic        xfer_wr;
  logic [7:0]  xfer_addr;
  logic [31:0] xfer_wdata;
  logic        xfer_stale;
  logic [31:0] xfer_rdata;

  logic             start;
  logic             busy;
  logic [7:0][15:0] scale;
  logic [7:0][4:0]  shift;
  logic             layer_done = 1'b0;
  logic             err_tag = 1'b0;
  logic             err_wgt = 1'b0;
  logic [9:0]       wgt_valid = 10'd0;

  int failures = 0;
  int start_pulses = 0;
  int reg_reset_old = 0;
  int reg_reset_new = 0;
  int reg_reset_cleared = 0;
  int reg_reset_kept = 0;
  int scale_outcomes [4] = '{0, 0, 0, 0};
  int status_outcomes [4] = '{0, 0, 0, 0};
  int window_acks [4] = '{0, 0, 0, 0};
  int latency_count [16] = '{default: 0};

  // Where an acknowledge fell against a core reset
  localparam int ACK_BEFORE_RESET = 0;
  localparam int ACK_SAME_STEP = 1;
  localparam int ACK_IN_RESET = 2;
  localparam int ACK_AFTER_RESET = 3;

  // Clocks with a random phase between them
  initial begin
    #($urandom_range(0, 20000));
    forever #(CORE_PERIOD / 2) clk_core = ~clk_core;
  end

  initial begin
    #($urandom_range(0, 20000));
    forever #(REG_PERIOD / 2) clk_reg = ~clk_reg;
  end

  // Design under test
  reset_sync u_reset_core (
    .clk         (clk_core),
    .rst_async_n (rst_core_n),
    .test_mode   (1'b0),
    .rst_n       (rst_n)
  );

  reset_sync u_reset_reg (
    .clk         (clk_reg),
    .rst_async_n (rst_reg_n),
    .test_mode   (1'b0),
    .rst_n       (rst_reg_sync_n)
  );

  reg_bank u_reg_bank (
    .clk        (clk_reg),
    .rst_n      (rst_reg_sync_n),
    .rst_core_n (rst_core_n),
    .reg_req    (reg_req),
    .reg_ack    (reg_ack),
    .reg_wr     (reg_wr),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .xfer_req   (xfer_req),
    .xfer_ack   (xfer_ack),
    .xfer_wr    (xfer_wr),
    .xfer_addr  (xfer_addr),
    .xfer_wdata (xfer_wdata),
    .xfer_stale (xfer_stale),
    .xfer_rdata (xfer_rdata)
  );

  ctrl_regs u_ctrl_regs (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .rst_reg_n  (rst_reg_n),
    .xfer_req   (xfer_req),
    .xfer_ack   (xfer_ack),
    .xfer_wr    (xfer_wr),
    .xfer_addr  (xfer_addr),
    .xfer_wdata (xfer_wdata),
    .xfer_stale (xfer_stale),
    .xfer_rdata (xfer_rdata),
    .start      (start),
    .busy       (busy),
    .scale      (scale),
    .shift      (shift),
    .layer_done (layer_done),
    .err_tag    (err_tag),
    .err_wgt    (err_wgt),
    .wgt_valid  (wgt_valid)
  );

  task automatic fail(input string message);
    failures++;
    $display("FAIL %0t: %s", $time, message);
  endtask

  // Core-side monitors
  logic start_before = 1'b0;

  always @(posedge clk_core) begin
    if (rst_n) begin
      if (start_before && !busy) begin
        fail("busy did not rise the cycle after start");
      end
      if (start) begin
        start_pulses++;
      end
    end
    start_before <= rst_n && start;
  end

  // Scale register watch
  // While a register is under test, every value it takes must be the whole old
  // or the whole new one, and no other register may change.
  logic             watch_on = 1'b0;
  int               watch_index = 0;
  logic [20:0]      watch_old = '0;
  logic [20:0]      watch_new = '0;
  logic [7:0][20:0] watch_others = '0;

  always @(posedge clk_core) begin
    if (watch_on && rst_core_n) begin
      for (int n = 0; n < 8; n++) begin
        if (n == watch_index) begin
          if (({shift[n], scale[n]} != watch_old) && ({shift[n], scale[n]} != watch_new)) begin
            fail($sformatf("SCALE[%0d] = %06h, neither old %06h nor new %06h", n,
                           {shift[n], scale[n]}, watch_old, watch_new));
          end
        end else if ({shift[n], scale[n]} != watch_others[n]) begin
          fail($sformatf("SCALE[%0d] changed under a write to SCALE[%0d]", n, watch_index));
        end
      end
    end
  end

  // reg_ack is low while the register port is in reset
  time ack_rise_time = 0;

  always @(negedge clk_reg) begin
    #1;
    if (!rst_reg_n && reg_ack) begin
      fail("reg_ack high during rst_reg_n");
    end
  end

  always @(posedge reg_ack) begin
    ack_rise_time = $time;
  end

  always @(negedge reg_ack) begin
    if (reg_req && rst_reg_n) begin
      fail("reg_ack fell while reg_req was high");
    end
  end

  // Handshake against a core reset
  // reg_ack may rise at the first three clk_reg edges after rst_core_n falls, for
  // an access that the core carried out before the reset. From the fourth edge
  // after the fall until the fifth after the rise it must not rise, and xfer_req
  // must be low from the fourth edge after the fall until the fourth after the
  // rise, because the flag is set from the second or third edge of the reset
  // until four or five edges after its release. An edge in the same time step
  // as the reset change counts as the first one after it, because the
  // synchronizer may sample the new level there.
  time  core_fall_time = 0;
  time  core_rise_time = 0;
  logic core_reset_seen = 1'b0;
  time  reset_release_time = 0;

  always @(negedge rst_core_n) begin
    core_fall_time = $time;
    core_reset_seen = 1'b1;
  end

  always @(posedge rst_core_n) begin
    core_rise_time = $time;
  end

  always @(posedge rst_core_n or posedge rst_reg_n) begin
    reset_release_time = $time;
  end

  function automatic int edges_after(input time event_time, input time edge_time);
    return int'((edge_time - event_time) / REG_PERIOD) + 1;
  endfunction

  always @(posedge clk_reg) begin
    logic ack_before;
    time  edge_time;
    logic low_at_edge;
    int   fall_edges;
    int   rise_edges;

    ack_before = reg_ack;
    edge_time = $time;
    #1;
    if (core_reset_seen && (core_fall_time <= edge_time)) begin
      fall_edges = edges_after(core_fall_time, edge_time);
      low_at_edge = (core_rise_time <= core_fall_time) || (core_rise_time > edge_time);
      rise_edges = low_at_edge ? 0 : edges_after(core_rise_time, edge_time);
      if (reg_ack && !ack_before) begin
        if (low_at_edge && (fall_edges <= 3)) begin
          window_acks[fall_edges]++;
        end else if (low_at_edge) begin
          fail($sformatf("reg_ack rose at clk_reg edge %0d after rst_core_n fell", fall_edges));
        end else if (rise_edges <= 5) begin
          fail($sformatf("reg_ack rose at clk_reg edge %0d after rst_core_n rose", rise_edges));
        end
      end
      if (xfer_req && low_at_edge && (fall_edges >= 4)) begin
        fail($sformatf("xfer_req high after clk_reg edge %0d after rst_core_n fell", fall_edges));
      end else if (xfer_req && !low_at_edge && (rise_edges <= 4)) begin
        fail($sformatf("xfer_req high after clk_reg edge %0d after rst_core_n rose", rise_edges));
      end
    end
  end

  // STATUS writes carried out by the core
  int status_writes = 0;

  always @(posedge clk_core) begin
    if (rst_n && u_ctrl_regs.access && xfer_wr && (xfer_addr == ADDR_STATUS)) begin
      status_writes++;
    end
  end

  // Set pulses in the access cycle
  // layer_done, err_tag and err_wgt are raised in exactly the cycle in which
  // the core carries out the next access.
  logic pulse_on_access = 1'b0;

  always @(negedge clk_core) begin
    layer_done <= 1'b0;
    err_tag <= 1'b0;
    err_wgt <= 1'b0;
    if (pulse_on_access && u_ctrl_regs.access) begin
      layer_done <= 1'b1;
      err_tag <= 1'b1;
      err_wgt <= 1'b1;
      pulse_on_access <= 1'b0;
    end
  end

  // Host side
  time request_edge_time = 0;

  task automatic host_request(input logic write, input logic [7:0] address, input logic [31:0] data);
    @(posedge clk_reg);
    request_edge_time = $time;
    #(INPUT_DELAY);
    reg_wr = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
  endtask

  task automatic host_wait_ack(output logic [31:0] data, output logic timed_out);
    time limit;
    limit = $time + ACK_TIMEOUT;
    timed_out = 1'b0;
    while (!reg_ack && ($time < limit)) begin
      @(posedge clk_reg);
    end
    timed_out = !reg_ack;
    data = reg_rdata;
  endtask

  task automatic host_release;
    time limit;
    #(INPUT_DELAY);
    reg_req = 1'b0;
    limit = $time + ACK_TIMEOUT;
    while (reg_ack && ($time < limit)) begin
      @(posedge clk_reg);
    end
    if (reg_ack) begin
      fail("reg_ack stayed high after reg_req fell");
    end
  endtask

  task automatic reg_access(input logic write, input logic [7:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    logic timed_out;
    logic normal;
    int   latency;

    host_request(write, address, wdata);
    normal = rst_core_n && rst_reg_n && (request_edge_time >= reset_release_time + QUIET_TIME);
    host_wait_ack(rdata, timed_out);
    if (timed_out) begin
      fail($sformatf("no acknowledge for address %02h", address));
    end else if (normal) begin
      // Latency of a transfer well clear of both resets
      latency = int'((ack_rise_time - request_edge_time) / REG_PERIOD);
      latency_count[(latency > 15) ? 15 : latency]++;
      if ((latency < 7) || (latency > 9)) begin
        fail($sformatf("reg_ack rose %0d clk_reg edges after reg_req", latency));
      end
    end
    host_release();
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'd0, data);
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s: read %08h, expected %08h", what, data, expected));
    end
  endtask

  task automatic expect_status_bit(input int index, input logic expected, input string what);
    logic [31:0] data;
    reg_read(ADDR_STATUS, data);
    if (data[index] !== expected) begin
      fail($sformatf("%s: STATUS %08h, bit %0d should be %0d", what, data, index, expected));
    end
  endtask

  task automatic core_pulse(ref logic signal);
    @(negedge clk_core);
    #1;
    signal = 1'b1;
  endtask

  function automatic logic [31:0] status_value(input logic cfg_lost);
    return {6'd0, wgt_valid, 16'd0} | (32'(cfg_lost) << BIT_CFG_LOST);
  endfunction

  // A STATUS write raised 100 ns or more after rst_core_n rises must clear CFG_LOST.
  task automatic clear_cfg_lost(input time release_time, input string what);
    if ($time < release_time + CLEAR_DELAY) begin
      #(release_time + CLEAR_DELAY - $time);
    end
    reg_write(ADDR_STATUS, 32'h0000_0004);
    expect_read(ADDR_STATUS, status_value(1'b0), what);
  endtask

  // Model of the scale registers
  logic [7:0][20:0] scale_model = '0;

  task automatic check_scale_model(input string what);
    for (int n = 0; n < 8; n++) begin
      expect_read(ADDR_SCALE + 8'(n), {11'd0, scale_model[n]}, $sformatf("%s SCALE[%0d]", what, n));
    end
  endtask

  task automatic reset_both;
    reg_req = 1'b0;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    #(RESET_LENGTH);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    scale_model = '0;
    repeat (4) @(posedge clk_reg);
  endtask

  // Reset of the register port alone during a SCALE write
  task automatic reg_reset_during_write(input time delay);
    int          index;
    logic [20:0] value;
    logic [31:0] data;

    index = $urandom_range(0, 7);
    value = 21'($urandom());
    watch_index = index;
    watch_old = scale_model[index];
    watch_new = value;
    watch_others = scale_model;
    watch_on = 1'b1;

    host_request(1'b1, ADDR_SCALE + 8'(index), {11'd0, value});
    #(delay);
    rst_reg_n = 1'b0;
    reg_req = 1'b0;
    #(RESET_LENGTH);
    rst_reg_n = 1'b1;

    // First cycle after the reset ends
    wait (rst_reg_sync_n);
    reg_read(ADDR_SCALE + 8'(index), data);
    if ((data[20:0] != watch_old) && (data[20:0] != watch_new)) begin
      fail($sformatf("after rst_reg_n: SCALE[%0d] = %06h", index, data[20:0]));
    end
    watch_on = 1'b0;
    if (data[20:0] == watch_new) begin
      reg_reset_new++;
    end else begin
      reg_reset_old++;
    end
    scale_model[index] = data[20:0];
    check_scale_model("after rst_reg_n");
  endtask

  // Reset of the core alone during a write; the request is held throughout
  task automatic core_reset_during_write(input logic [7:0] address, input logic [31:0] value,
                                         input time delay, output int outcome);
    logic [31:0] data;
    logic        timed_out;
    logic        select_scale;
    int          index;
    time         reset_time;
    time         release_time;

    select_scale = (address >= ADDR_SCALE) && (address < ADDR_SCALE + 8'd8);
    index = int'(address[2:0]);
    host_request(1'b1, address, value);
    fork
      begin
        #(delay);
        reset_time = $time;
        rst_core_n = 1'b0;
        #(RESET_LENGTH);
        rst_core_n = 1'b1;
        release_time = $time;
      end
      begin
        host_wait_ack(data, timed_out);
      end
    join
    if (timed_out) begin
      fail("no acknowledge after a core reset");
    end
    host_release();

    // An acknowledge taken in the first edges of the reset is for a write that
    // the core carried out before it, so the reset has cleared that write.
    scale_model = '0;
    if (ack_rise_time < reset_time) begin
      outcome = ACK_BEFORE_RESET;
    end else if (ack_rise_time == reset_time) begin
      outcome = ACK_SAME_STEP;
      if (select_scale) begin
        reg_read(address, data);
        scale_model[index] = data[20:0];
        if ((data[20:0] != value[20:0]) && (data[20:0] != 21'd0)) begin
          fail($sformatf("SCALE[%0d] = %06h after a core reset", index, data[20:0]));
        end
      end
    end else if (ack_rise_time <= release_time) begin
      outcome = ACK_IN_RESET;
    end else begin
      outcome = ACK_AFTER_RESET;
      if (select_scale) begin
        scale_model[index] = value[20:0];
      end
    end
    if (select_scale) begin
      check_scale_model("after rst_core_n");
    end

    // The write was raised before the reset ended, so it leaves CFG_LOST set.
    expect_read(ADDR_STATUS, status_value(1'b1),
                $sformatf("STATUS after rst_core_n during a write of %08h to %02h", value, address));
    clear_cfg_lost(release_time, "STATUS after clearing CFG_LOST behind a core reset");
  endtask

  // A write that starts in the first clk_reg cycle after a core reset ends
  task automatic access_after_core_reset;
    int          index;
    logic [20:0] value;
    time         release_time;
    index = $urandom_range(0, 7);
    value = 21'($urandom());
    rst_core_n = 1'b0;
    #(RESET_LENGTH);
    rst_core_n = 1'b1;
    release_time = $time;
    scale_model = '0;
    #(INPUT_DELAY);
    reg_wr = 1'b1;
    reg_addr = ADDR_SCALE + 8'(index);
    reg_wdata = {11'd0, value};
    reg_req = 1'b1;
    begin
      logic [31:0] data;
      logic        timed_out;
      host_wait_ack(data, timed_out);
      if (timed_out) begin
        fail("no acknowledge for a request right after a core reset");
      end
    end
    host_release();
    scale_model[index] = value;
    check_scale_model("request right after rst_core_n");
    clear_cfg_lost(release_time, "STATUS after clearing CFG_LOST behind a request right after rst_core_n");
  endtask

  // A STATUS write raised while rst_core_n is low is carried out after the
  // reset and leaves CFG_LOST set.
  task automatic status_write_during_core_reset(input logic [31:0] value, input time offset);
    logic [31:0] data;
    logic        timed_out;
    time         release_time;

    #($urandom_range(0, REG_PERIOD - 1));
    rst_core_n = 1'b0;
    fork
      begin
        #(RESET_LENGTH);
        rst_core_n = 1'b1;
        release_time = $time;
      end
      begin
        #(offset);
        reg_wr = 1'b1;
        reg_addr = ADDR_STATUS;
        reg_wdata = value;
        reg_req = 1'b1;
        host_wait_ack(data, timed_out);
      end
    join
    if (timed_out) begin
      fail("no acknowledge for a STATUS write raised during a core reset");
    end
    host_release();
    expect_read(ADDR_STATUS, status_value(1'b1),
                $sformatf("STATUS after a write of %08h raised %0d ps into rst_core_n", value, offset));
    clear_cfg_lost(release_time, "STATUS after clearing CFG_LOST behind a write raised during rst_core_n");
  endtask

  // A STATUS write raised 100 ns or more after rst_core_n rises, at any phase of clk_reg
  task automatic status_write_after_core_reset(input time extra);
    logic [31:0] data;
    logic        timed_out;

    #($urandom_range(0, REG_PERIOD - 1));
    rst_core_n = 1'b0;
    #(RESET_LENGTH);
    rst_core_n = 1'b1;
    #(CLEAR_DELAY + extra);
    reg_wr = 1'b1;
    reg_addr = ADDR_STATUS;
    reg_wdata = 32'h0000_0004;
    reg_req = 1'b1;
    host_wait_ack(data, timed_out);
    if (timed_out) begin
      fail("no acknowledge for a STATUS write after a core reset");
    end
    host_release();
    expect_read(ADDR_STATUS, status_value(1'b0),
                $sformatf("STATUS after a write raised %0d ps after rst_core_n rose", CLEAR_DELAY + extra));
  endtask

  // A STATUS write held through rst_reg_n
  // Only an access that the core carried out before rst_reg_n ended can clear
  // CFG_LOST. The request is served once more after the release, marked stale.
  task automatic reg_reset_during_status_write(input time delay);
    logic [31:0] data;
    logic        timed_out;
    int          writes_before;
    int          writes_during;
    int          writes_after;
    time         release_time;

    #($urandom_range(0, REG_PERIOD - 1));
    rst_core_n = 1'b0;
    #(RESET_LENGTH);
    rst_core_n = 1'b1;
    release_time = $time;
    #(CLEAR_DELAY);
    expect_read(ADDR_STATUS, status_value(1'b1), "STATUS after rst_core_n");
    writes_before = status_writes;

    host_request(1'b1, ADDR_STATUS, 32'h0000_0004);
    #(delay);
    rst_reg_n = 1'b0;
    #(RESET_LENGTH);
    rst_reg_n = 1'b1;
    writes_during = status_writes - writes_before;
    host_wait_ack(data, timed_out);
    if (timed_out) begin
      fail("no acknowledge for a STATUS write held through rst_reg_n");
    end
    host_release();
    writes_after = status_writes - writes_before - writes_during;
    if (writes_after != 1) begin
      fail($sformatf("STATUS write held through rst_reg_n carried out %0d times after it", writes_after));
    end
    if (writes_during == 0) begin
      reg_reset_kept++;
    end else begin
      reg_reset_cleared++;
    end
    expect_read(ADDR_STATUS, status_value(writes_during == 0),
                $sformatf("STATUS after rst_reg_n %0d ps into a STATUS write, %0d accesses before its end",
                          delay, writes_during));
    clear_cfg_lost(release_time, "STATUS after clearing CFG_LOST behind rst_reg_n");
  endtask

  initial begin
    logic [31:0] data;
    int          index;
    int          expected_pulses;
    int          outcome;
    string       latencies;

    reset_both();

    // Reset values
    expect_read(ADDR_ID, 32'h4246_504E, "ID");
    expect_read(ADDR_STATUS, 32'h0000_0004, "STATUS after reset");
    expect_read(ADDR_LAYERS, 32'd0, "LAYERS after reset");
    check_scale_model("after reset");

    // STATUS is write-one-to-clear
    reg_write(ADDR_STATUS, 32'h0000_0004);
    expect_read(ADDR_STATUS, 32'd0, "STATUS after clearing CFG_LOST");

    // SCALE registers and the outputs behind them
    for (int n = 0; n < 8; n++) begin
      scale_model[n] = 21'($urandom());
      reg_write(ADDR_SCALE + 8'(n), $urandom() & 32'hFFE0_0000 | {11'd0, scale_model[n]});
    end
    check_scale_model("written");
    for (int n = 0; n < 8; n++) begin
      if ({shift[n], scale[n]} != scale_model[n]) begin
        fail($sformatf("scale/shift output %0d is %06h", n, {shift[n], scale[n]}));
      end
    end

    // Unused addresses
    reg_write(8'h20, 32'hFFFF_FFFF);
    reg_write(8'h04, 32'hFFFF_FFFF);
    expect_read(8'h20, 32'd0, "unused address 0x20");
    expect_read(8'h18, 32'd0, "unused address 0x18");
    expect_read(ADDR_CTRL, 32'd0, "CTRL reads 0");
    expect_read(ADDR_STATUS, 32'd0, "STATUS after writes to unused addresses");
    check_scale_model("after writes to unused addresses");

    // START without every weight memory
    wgt_valid = 10'h1FF;
    reg_write(ADDR_CTRL, 32'd1);
    expect_read(ADDR_STATUS, 32'h01FF_0000 | (32'd1 << BIT_ERR_START), "START refused for WGT_VALID");
    if (start_pulses != 0) begin
      fail("START with a memory missing gave a start pulse");
    end
    reg_write(ADDR_STATUS, 32'd1 << BIT_ERR_START);

    // A layer
    wgt_valid = 10'h3FF;
    reg_write(ADDR_CTRL, 32'd0);
    if (start_pulses != 0) begin
      fail("CTRL write of 0 started a layer");
    end
    reg_write(ADDR_CTRL, 32'd1);
    expected_pulses = 1;
    expect_read(ADDR_STATUS, 32'h03FF_0001, "STATUS while busy");
    if (start_pulses != expected_pulses) begin
      fail($sformatf("%0d start pulses", start_pulses));
    end

    // Refused while busy
    reg_write(ADDR_CTRL, 32'd1);
    index = $urandom_range(0, 7);
    reg_write(ADDR_SCALE + 8'(index), ~{11'd0, scale_model[index]});
    check_scale_model("SCALE write while busy");
    expect_read(ADDR_STATUS, 32'h03FF_0001 | (32'd1 << BIT_ERR_REFUSED), "refused while busy");
    if (start_pulses != expected_pulses) begin
      fail("START while busy gave a start pulse");
    end
    reg_write(ADDR_STATUS, 32'd1 << BIT_ERR_REFUSED);

    // End of the layer
    core_pulse(layer_done);
    expect_read(ADDR_STATUS, 32'h03FF_0000 | (32'd1 << BIT_DONE), "STATUS after layer_done");
    expect_read(ADDR_LAYERS, 32'd1, "LAYERS after one layer");
    reg_write(ADDR_STATUS, 32'd1 << BIT_DONE);

    // A set in the same cycle as the clear wins
    core_pulse(err_wgt);
    expect_status_bit(6, 1'b1, "ERR_WGT");
    reg_write(ADDR_STATUS, 32'h7E);
    expect_read(ADDR_STATUS, 32'h03FF_0000, "STATUS cleared");
    pulse_on_access = 1'b1;
    reg_write(ADDR_STATUS, 32'h4A);
    if (pulse_on_access) begin
      fail("no access cycle seen for the STATUS write");
    end
    expect_read(ADDR_STATUS, 32'h03FF_004A, "STATUS set and cleared in one cycle");
    expect_read(ADDR_LAYERS, 32'd2, "LAYERS after a second layer_done");
    reg_write(ADDR_STATUS, 32'h4A);
    expect_read(ADDR_STATUS, 32'h03FF_0000, "STATUS cleared again");

    // Register port reset alone, at every phase of a write
    for (int step = 0; step < 200; step++) begin
      reg_reset_during_write(time'($urandom_range(0, 200000)));
    end

    // Core reset alone, at every phase of a write
    for (int step = 0; step < 40; step++) begin
      index = $urandom_range(0, 7);
      core_reset_during_write(ADDR_SCALE + 8'(index), {11'd0, 21'($urandom()) | 21'd1},
                              time'($urandom_range(0, 400000)), outcome);
      scale_outcomes[outcome]++;
      wgt_valid = 10'h3FF;
    end

    for (int step = 0; step < 10; step++) begin
      access_after_core_reset();
    end

    // Core reset at every phase of a STATUS write, which must leave CFG_LOST set
    for (int step = 0; step < 100; step++) begin
      core_reset_during_write(ADDR_STATUS, 32'h0000_007E, time'(step * 3000 + $urandom_range(0, 2999)),
                              outcome);
      status_outcomes[outcome]++;
      core_reset_during_write(ADDR_STATUS, 32'h0000_0004, time'(step * 3000 + $urandom_range(0, 2999)),
                              outcome);
      status_outcomes[outcome]++;
    end

    // STATUS writes raised during a core reset, some in its last cycle
    for (int step = 0; step < 40; step++) begin
      status_write_during_core_reset((step % 2 == 0) ? 32'h0000_0004 : 32'h0000_007E,
                                     time'((step < 20) ? $urandom_range(1, RESET_LENGTH - 1)
                                                       : $urandom_range(RESET_LENGTH - REG_PERIOD,
                                                                        RESET_LENGTH - 1)));
    end

    // STATUS writes raised 100 ns or more after a core reset
    for (int step = 0; step < 40; step++) begin
      status_write_after_core_reset(time'((step < 20) ? 0 : $urandom_range(0, 2 * REG_PERIOD)));
    end

    // rst_reg_n at every phase of a STATUS write held through it
    for (int step = 0; step < 40; step++) begin
      reg_reset_during_status_write(time'($urandom_range(0, 200000)));
    end

    // Both resets together from the current state
    reset_both();
    expect_read(ADDR_STATUS, 32'h03FF_0004, "STATUS after both resets");
    check_scale_model("after both resets");

    // Each outcome must have been reached, or the phases were not covered.
    $display("rst_reg_n during a write: %0d kept the old value, %0d took the new one",
             reg_reset_old, reg_reset_new);
    $display("rst_core_n during a SCALE write, acknowledged before/in/after it/same step: %0d/%0d/%0d/%0d",
             scale_outcomes[ACK_BEFORE_RESET], scale_outcomes[ACK_IN_RESET],
             scale_outcomes[ACK_AFTER_RESET], scale_outcomes[ACK_SAME_STEP]);
    $display("rst_core_n during a STATUS write, acknowledged before/in/after it/same step: %0d/%0d/%0d/%0d",
             status_outcomes[ACK_BEFORE_RESET], status_outcomes[ACK_IN_RESET],
             status_outcomes[ACK_AFTER_RESET], status_outcomes[ACK_SAME_STEP]);
    $display("reg_ack rose at clk_reg edge 1, 2, 3 after rst_core_n fell: %0d, %0d, %0d",
             window_acks[1], window_acks[2], window_acks[3]);
    $display("STATUS write held through rst_reg_n: %0d cleared CFG_LOST before it, %0d left it set",
             reg_reset_cleared, reg_reset_kept);
    latencies = "";
    for (int edges = 0; edges < 16; edges++) begin
      if (latency_count[edges] != 0) begin
        latencies = {latencies, $sformatf(" %0d edges: %0d,", edges, latency_count[edges])};
      end
    end
    $display("reg_req to reg_ack in transfers clear of resets:%s", latencies);
    if ((reg_reset_old == 0) || (reg_reset_new == 0) || (scale_outcomes[ACK_BEFORE_RESET] == 0)
        || (scale_outcomes[ACK_AFTER_RESET] == 0) || (status_outcomes[ACK_BEFORE_RESET] == 0)
        || (status_outcomes[ACK_IN_RESET] == 0) || (status_outcomes[ACK_AFTER_RESET] == 0)
        || (reg_reset_cleared == 0) || (reg_reset_kept == 0)) begin
      fail("a reset phase was not reached");
    end

    if (failures == 0) begin
      $display("PASS tb_register_port");
    end else begin
      $fatal(1, "tb_register_port: %0d failures", failures);
    end
    $finish;
  end

  initial begin
    #(RUN_TIMEOUT);
    $fatal(1, "tb_register_port: timeout");
  end

endmodule
