`timescale 1ns/1ps
// Bench of the clock gate, clock mux and the two synchronizers
module tb_clock_reset;

  logic clk = 1'b0;
  logic clk_b = 1'b0;
  logic enable = 1'b0;
  logic test_enable = 1'b0;
  logic gated_clk;
  logic select = 1'b0;
  logic clk_out;
  logic rst_n = 1'b0;
  logic d = 1'b0;
  logic q_low;
  logic q_high;
  logic rst_async_n = 1'b0;
  logic test_mode = 1'b0;
  logic rst_sync_n;
  int   failures = 0;
  int   checks = 0;
  int   gated_edges = 0;

  always #5 clk = ~clk;
  always #7 clk_b = ~clk_b;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  clock_mux u_clock_mux (
    .clk_a   (clk),
    .clk_b   (clk_b),
    .select  (select),
    .clk_out (clk_out)
  );

  sync_bit #(.RESET_VALUE(1'b0)) u_sync_low (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (d),
    .q     (q_low)
  );

  sync_bit #(.RESET_VALUE(1'b1)) u_sync_high (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (d),
    .q     (q_high)
  );

  reset_sync u_reset_sync (
    .clk         (clk),
    .rst_async_n (rst_async_n),
    .test_mode   (test_mode),
    .rst_n       (rst_sync_n)
  );

  // Faults for seeing the checks fail
  initial begin
    if ($test$plusargs("no_latch")) begin
      force u_clock_gate.gated_clk = clk & (enable | test_enable);
    end
    if ($test$plusargs("one_stage")) begin
      force u_reset_sync.meta = 1'b1;
      force u_sync_low.meta = d;
    end
  end

  task automatic expect_equal(input string what, input logic actual, input logic expected);
    checks++;
    if (actual !== expected) begin
      failures++;
      $display("FAIL %0t: %s is %b, expected %b", $time, what, actual, expected);
    end
  endtask

  // Clock gate: sampled every half nanosecond, between the stimulus steps
  logic gate_at_edge = 1'b0;

  always @(posedge clk) begin
    gate_at_edge <= enable | test_enable;
  end

  always @(posedge gated_clk) begin
    gated_edges++;
  end

  initial begin
    #0.25;
    forever begin
      #0.5;
      expect_equal("gated_clk", gated_clk, clk & gate_at_edge);
    end
  end

  // Clock mux follows the selected clock
  always @(clk or clk_b or select) begin
    #0.1;
    expect_equal("clk_out", clk_out, select ? clk_b : clk);
  end

  // Synchronizers: q is d two rising edges later
  logic [1:0] d_history = 2'b00;
  logic       history_valid = 1'b0;

  always @(posedge clk) begin
    #1;
    if (rst_n && history_valid) begin
      expect_equal("sync_bit q (reset 0)", q_low, d_history[1]);
      expect_equal("sync_bit q (reset 1)", q_high, d_history[1]);
    end
  end

  always @(posedge clk) begin
    d_history <= {d_history[0], d};
  end

  initial begin
    // Synchronizer reset values
    #12;
    expect_equal("sync_bit reset value 0", q_low, 1'b0);
    expect_equal("sync_bit reset value 1", q_high, 1'b1);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    history_valid = 1'b1;

    // Random traffic on d and on the gate enables, changed anywhere in the cycle
    repeat (400) begin
      @(posedge clk);
      #($urandom_range(1, 9));
      d = 1'($urandom_range(0, 1));
      enable = 1'($urandom_range(0, 1));
      test_enable = ($urandom_range(0, 7) == 0);
    end

    // Clock mux on each select
    select = 1'b1;
    repeat (20) @(posedge clk_b);
    select = 1'b0;
    repeat (20) @(posedge clk);

    // Reset synchronizer: held, asserted at once, released on the second edge
    expect_equal("rst_n while rst_async_n is low", rst_sync_n, 1'b0);
    @(posedge clk);
    #3;
    rst_async_n = 1'b1;
    #0.1;
    expect_equal("rst_n just after release", rst_sync_n, 1'b0);
    @(posedge clk);
    #0.1;
    expect_equal("rst_n after one edge", rst_sync_n, 1'b0);
    @(posedge clk);
    #0.1;
    expect_equal("rst_n after two edges", rst_sync_n, 1'b1);
    #2.3;
    rst_async_n = 1'b0;
    #0.1;
    expect_equal("rst_n on an asynchronous assert", rst_sync_n, 1'b0);

    // Test mode passes rst_async_n straight through
    test_mode = 1'b1;
    #0.1;
    expect_equal("rst_n in test mode, asserted", rst_sync_n, 1'b0);
    rst_async_n = 1'b1;
    #0.1;
    expect_equal("rst_n in test mode, released", rst_sync_n, 1'b1);
    rst_async_n = 1'b0;
    #0.1;
    expect_equal("rst_n in test mode, asserted again", rst_sync_n, 1'b0);
    test_mode = 1'b0;
    repeat (3) @(posedge clk);

    $display("tb_clock_reset: %0d checks, %0d gated clock edges, %0d failures", checks, gated_edges, failures);
    if (failures != 0 || gated_edges < 100 || gated_edges > 350) begin
      $fatal(1, "tb_clock_reset FAILED");
    end
    $display("tb_clock_reset PASSED");
    $finish;
  end

endmodule
