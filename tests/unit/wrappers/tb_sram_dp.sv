`timescale 1ns/1ps
// Two-port wrapper bench on the kit macro model
module tb_sram_dp;

  localparam int DEPTH = 256;

  logic        clk = 1'b0;
  logic        a_en = 1'b0;
  logic [7:0]  a_addr = '0;
  logic [31:0] a_rdata;
  logic        b_en = 1'b0;
  logic [7:0]  b_addr = '0;
  logic [31:0] b_wdata = '0;
  logic        bist_en = 1'b0;
  logic        bist_men = 1'b0;
  logic        bist_we = 1'b0;
  logic [9:0]  bist_addr = '0;
  logic        bist_data = 1'b0;
  logic        bist_cmp = 1'b0;
  logic        bist_err;

  always #5 clk = ~clk;

  sram_dp_256x32 dut (.*);

  initial begin
    if ($test$plusargs("stuck_bit")) begin
      force dut.macro_dout[3] = 1'b0;
    end
  end

  // Reference model and checker
  logic [31:0] model [DEPTH];
  logic        read_pipe [3];
  logic [31:0] read_expect [3];
  logic        cmp_pipe [3];
  logic        err_expect [3];
  int          read_checks = 0;
  int          cmp_checks = 0;
  int          err_seen = 0;
  int          failures = 0;
  int          cycle = 0;

  always @(posedge clk) begin : monitor
    logic        req_read;
    logic        req_write;
    logic [31:0] req_wdata;
    int          read_addr;
    int          write_addr;

    if (read_pipe[1]) begin
      read_checks++;
      if (a_rdata !== read_expect[1]) begin
        failures++;
        $display("FAIL %0t: a_rdata %h, expected %h", $time, a_rdata, read_expect[1]);
      end
    end
    // The compare pipeline has no reset, so bist_err is only defined from the fourth edge.
    cycle++;
    if (cycle > 3 && bist_err !== err_expect[2]) begin
      failures++;
      $display("FAIL %0t: bist_err %b, expected %b", $time, bist_err, err_expect[2]);
    end
    if (cmp_pipe[2]) begin
      cmp_checks++;
    end
    if (bist_err === 1'b1) begin
      err_seen++;
    end

    if (bist_en) begin
      read_addr = int'(bist_addr);
      write_addr = int'(bist_addr);
      req_read = bist_men && !bist_we && read_addr < DEPTH;
      req_write = bist_men && bist_we && write_addr < DEPTH;
      req_wdata = {32{bist_data}};
    end else begin
      read_addr = int'(a_addr);
      write_addr = int'(b_addr);
      req_read = a_en;
      req_write = b_en;
      req_wdata = b_wdata;
    end

    for (int stage = 2; stage > 0; stage--) begin
      read_pipe[stage] = read_pipe[stage-1];
      read_expect[stage] = read_expect[stage-1];
      cmp_pipe[stage] = cmp_pipe[stage-1];
      err_expect[stage] = err_expect[stage-1];
    end
    read_pipe[0] = req_read;
    read_expect[0] = req_read ? model[read_addr] : '0;
    cmp_pipe[0] = req_read && bist_en && bist_cmp;
    err_expect[0] = cmp_pipe[0] && (model[read_addr] != {32{bist_data}});
    if (req_write) begin
      model[write_addr] = req_wdata;
    end
  end

  initial begin
    for (int stage = 0; stage < 3; stage++) begin
      read_pipe[stage] = 1'b0;
      cmp_pipe[stage] = 1'b0;
      err_expect[stage] = 1'b0;
    end
  end

  // Stimulus
  initial begin
    logic [7:0] next_read;
    logic [7:0] next_write;

    repeat (3) @(posedge clk);

    // Fill through port B, then reads and writes on both ports at once
    for (int word = 0; word < DEPTH; word++) begin
      b_en <= 1'b1;
      b_addr <= 8'(word);
      b_wdata <= $urandom();
      @(posedge clk);
    end
    b_en <= 1'b0;
    repeat (4000) begin
      next_read = 8'($urandom_range(0, DEPTH - 1));
      next_write = 8'($urandom_range(0, DEPTH - 1));
      if (next_write == next_read && !$test$plusargs("collide")) begin
        next_write = next_read + 8'd1;
      end
      a_en <= ($urandom_range(0, 3) != 0);
      a_addr <= next_read;
      b_en <= ($urandom_range(0, 2) == 0);
      b_addr <= next_write;
      b_wdata <= $urandom();
      @(posedge clk);
    end
    a_en <= 1'b0;
    b_en <= 1'b0;
    repeat (3) @(posedge clk);

    // BIST through port A: one background everywhere, then random traffic
    bist_en <= 1'b1;
    @(posedge clk);
    for (int word = 0; word < 1024; word++) begin
      bist_men <= 1'b1;
      bist_we <= 1'b1;
      bist_addr <= 10'(word);
      bist_data <= 1'b1;
      @(posedge clk);
    end
    repeat (4000) begin
      bist_men <= ($urandom_range(0, 3) != 0);
      bist_we <= ($urandom_range(0, 3) == 0);
      bist_addr <= 10'($urandom_range(0, 1023));
      bist_data <= 1'($urandom_range(0, 1));
      bist_cmp <= ($urandom_range(0, 3) != 0);
      @(posedge clk);
    end
    bist_men <= 1'b0;
    bist_cmp <= 1'b0;
    repeat (4) @(posedge clk);
    bist_en <= 1'b0;
    @(posedge clk);

    // Port A reads of what the BIST port left
    repeat (300) begin
      a_en <= 1'b1;
      a_addr <= 8'($urandom_range(0, DEPTH - 1));
      @(posedge clk);
    end
    a_en <= 1'b0;
    repeat (4) @(posedge clk);

    $display("tb_sram_dp: %0d reads checked, %0d compares, %0d errors flagged, %0d failures",
             read_checks, cmp_checks, err_seen, failures);
    if (failures != 0 || read_checks < 3000 || cmp_checks < 300 || err_seen == 0 || err_seen == cmp_checks) begin
      $fatal(1, "tb_sram_dp FAILED");
    end
    $display("tb_sram_dp PASSED");
    $finish;
  end

endmodule
