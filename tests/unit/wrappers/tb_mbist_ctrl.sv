`timescale 1ns/1ps
// Memory test controller driving three wrappers on the kit macro models
module tb_mbist_ctrl;

  logic       clk = 1'b0;
  logic       rst_n = 1'b1;
  logic       mbist_en = 1'b0;
  logic       bist_en;
  logic       bist_men;
  logic       bist_we;
  logic [9:0] bist_addr;
  logic       bist_data;
  logic       bist_cmp;
  logic       bist_err;
  logic       mbist_done;
  logic       mbist_fail;
  logic [2:0] wrapper_err;
  logic [63:0] rdata_512;
  logic [63:0] rdata_1024;
  logic [31:0] rdata_256;
  int         failures = 0;

  always #5 clk = ~clk;

  mbist_ctrl dut (.*);

  sram_sp_512x64 u_sram_512 (
    .clk       (clk),
    .en        (1'b0),
    .we        (1'b0),
    .addr      (9'd0),
    .wdata     (64'd0),
    .rdata     (rdata_512),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_data (bist_data),
    .bist_cmp  (bist_cmp),
    .bist_err  (wrapper_err[0])
  );

  sram_sp_1024x64 u_sram_1024 (
    .clk       (clk),
    .en        (1'b0),
    .we        (1'b0),
    .addr      (10'd0),
    .wdata     (64'd0),
    .rdata     (rdata_1024),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_data (bist_data),
    .bist_cmp  (bist_cmp),
    .bist_err  (wrapper_err[1])
  );

  sram_dp_256x32 u_sram_256 (
    .clk       (clk),
    .a_en      (1'b0),
    .a_addr    (8'd0),
    .a_rdata   (rdata_256),
    .b_en      (1'b0),
    .b_addr    (8'd0),
    .b_wdata   (32'd0),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_data (bist_data),
    .bist_cmp  (bist_cmp),
    .bist_err  (wrapper_err[2])
  );

  // late_err adds a failure on the very last compare, which done must wait for
  logic late_pulse = 1'b0;
  int   late_countdown = 0;

  assign bist_err = $test$plusargs("mask_err") ? 1'b0 : (|wrapper_err | late_pulse);

  // Injected memory faults
  initial begin
    if ($test$plusargs("stuck_bit")) begin
      force u_sram_256.macro_dout[5] = 1'b0;
    end
    if ($test$plusargs("stuck_high")) begin
      force u_sram_1024.macro_dout[63] = 1'b1;
    end
  end

  // Reference March C- sequence, one entry per access
  typedef struct packed {
    logic       we;
    logic [9:0] addr;
    logic       data;
  } access_t;

  access_t expected [$];

  task automatic add_element(input bit descending, input int read_value, input int write_value,
                             input logic background);
    access_t item;
    for (int step = 0; step < 1024; step++) begin
      item.addr = descending ? 10'(1023 - step) : 10'(step);
      if (read_value >= 0) begin
        item.we = 1'b0;
        item.data = 1'(read_value) ^ background;
        expected.push_back(item);
      end
      if (write_value >= 0) begin
        item.we = 1'b1;
        item.data = 1'(write_value) ^ background;
        expected.push_back(item);
      end
    end
  endtask

  task automatic build_sequence();
    expected.delete();
    for (int background = 0; background < 2; background++) begin
      add_element(1'b0, -1, 0, 1'(background));
      add_element(1'b0, 0, 1, 1'(background));
      add_element(1'b0, 1, 0, 1'(background));
      add_element(1'b1, 0, 1, 1'(background));
      add_element(1'b1, 1, 0, 1'(background));
      add_element(1'b1, 0, -1, 1'(background));
    end
  endtask

  // Access checker
  int      accesses = 0;
  int      compares = 0;
  access_t next_access;

  always @(posedge clk) begin
    late_pulse <= (late_countdown == 1);
    if (late_countdown > 0) begin
      late_countdown--;
    end

    if (bist_men) begin
      accesses++;
      if (expected.size() == 0) begin
        failures++;
        $display("FAIL %0t: access beyond the end of the sequence", $time);
      end else begin
        next_access = expected.pop_front();
        if (expected.size() == 0 && bist_cmp && $test$plusargs("late_err")) begin
          late_countdown = 2;
        end
        if (!bist_en || bist_we !== next_access.we || bist_addr !== next_access.addr
            || bist_data !== next_access.data || bist_cmp !== !next_access.we) begin
          failures++;
          $display("FAIL %0t: access en=%b we=%b addr=%0d data=%b cmp=%b, expected we=%b addr=%0d data=%b",
                   $time, bist_en, bist_we, bist_addr, bist_data, bist_cmp,
                   next_access.we, next_access.addr, next_access.data);
        end
      end
      if (bist_cmp) begin
        compares++;
      end
    end else if (bist_cmp) begin
      failures++;
      $display("FAIL %0t: bist_cmp without an access", $time);
    end
  end

  // Outputs stay low while the test is off
  logic mbist_en_before = 1'b0;

  always @(posedge clk) begin
    if (!mbist_en && !mbist_en_before) begin
      if ({bist_en, bist_men, bist_we, bist_addr, bist_data, bist_cmp, mbist_done, mbist_fail} !== '0) begin
        failures++;
        $display("FAIL %0t: outputs active while mbist_en is low", $time);
      end
    end
    mbist_en_before <= mbist_en;
  end

  task automatic expect_bit(input string what, input logic actual, input logic value);
    if (actual !== value) begin
      failures++;
      $display("FAIL %0t: %s is %b, expected %b", $time, what, actual, value);
    end
  endtask

  // One complete test, returning its length in cycles
  task automatic run_test(output int cycles, output logic failed);
    build_sequence();
    accesses = 0;
    compares = 0;
    cycles = 0;
    mbist_en <= 1'b1;
    do begin
      @(posedge clk);
      cycles++;
    end while (!mbist_done && cycles < 30000);
    failed = mbist_fail;
    expect_bit("mbist_done", mbist_done, 1'b1);
    if (expected.size() != 0) begin
      failures++;
      $display("FAIL %0t: %0d accesses of the sequence were not issued", $time, expected.size());
    end

    // done and fail hold until mbist_en falls
    repeat (20) begin
      @(posedge clk);
      expect_bit("mbist_done held", mbist_done, 1'b1);
      expect_bit("mbist_fail held", mbist_fail, failed);
      expect_bit("bist_men after done", bist_men, 1'b0);
    end
    mbist_en <= 1'b0;
    repeat (5) @(posedge clk);
    expect_bit("mbist_done cleared", mbist_done, 1'b0);
    expect_bit("mbist_fail cleared", mbist_fail, 1'b0);
  endtask

  initial begin
    int   cycles;
    logic failed;
    logic expect_fail;

    expect_fail = $test$plusargs("expect_fail");
    #1;
    rst_n <= 1'b0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (10) @(posedge clk);

    // Two complete runs, the second after a clear
    for (int run = 0; run < 2; run++) begin
      run_test(cycles, failed);
      $display("tb_mbist_ctrl run %0d: %0d cycles from mbist_en to done, %0d accesses, %0d compares, fail=%b",
               run, cycles, accesses, compares, failed);
      if (accesses != 20480 || compares != 10240) begin
        failures++;
        $display("FAIL: expected 20480 accesses and 10240 compares");
      end
      expect_bit("mbist_fail", failed, expect_fail);
    end

    // A test stopped halfway leaves no result and starts again from the top
    build_sequence();
    mbist_en <= 1'b1;
    repeat (5000) @(posedge clk);
    mbist_en <= 1'b0;
    repeat (5) @(posedge clk);
    run_test(cycles, failed);
    expect_bit("mbist_fail after restart", failed, expect_fail);

    $display("tb_mbist_ctrl: %0d failures", failures);
    if (failures != 0) begin
      $fatal(1, "tb_mbist_ctrl FAILED");
    end
    $display("tb_mbist_ctrl PASSED");
    $finish;
  end

endmodule
