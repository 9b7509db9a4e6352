`timescale 1ns/1ps
// Single-port wrapper bench on the kit macro model
module tb_sram_sp;

  parameter int DEPTH = 512;
  localparam int AW = $clog2(DEPTH);

  logic          clk = 1'b0;
  logic          en = 1'b0;
  logic          we = 1'b0;
  logic [AW-1:0] addr = '0;
  logic [63:0]   wdata = '0;
  logic [63:0]   rdata;
  logic          bist_en = 1'b0;
  logic          bist_men = 1'b0;
  logic          bist_we = 1'b0;
  logic [9:0]    bist_addr = '0;
  logic          bist_data = 1'b0;
  logic          bist_cmp = 1'b0;
  logic          bist_err;

  always #5 clk = ~clk;

  if (DEPTH == 512) begin : g_512
    sram_sp_512x64 dut (.*);
    initial begin
      if ($test$plusargs("stuck_bit")) begin
        force dut.macro_dout[17] = 1'b1;
      end
    end
  end else begin : g_1024
    sram_sp_1024x64 dut (.*);
    initial begin
      if ($test$plusargs("stuck_bit")) begin
        force dut.macro_dout[17] = 1'b1;
      end
    end
  end

  // Reference model and checker
  logic [63:0] model [DEPTH];
  logic        read_pipe [3];
  logic [63:0] read_expect [3];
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
    logic [63:0] req_wdata;
    int          req_addr;

    if (read_pipe[1]) begin
      read_checks++;
      if (rdata !== read_expect[1]) begin
        failures++;
        $display("FAIL %0t: rdata %h, expected %h", $time, rdata, read_expect[1]);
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
      req_addr = int'(bist_addr);
      req_read = bist_men && !bist_we && req_addr < DEPTH;
      req_write = bist_men && bist_we && req_addr < DEPTH;
      req_wdata = {64{bist_data}};
    end else begin
      req_addr = int'(addr);
      req_read = en && !we;
      req_write = en && we;
      req_wdata = wdata;
    end

    for (int stage = 2; stage > 0; stage--) begin
      read_pipe[stage] = read_pipe[stage-1];
      read_expect[stage] = read_expect[stage-1];
      cmp_pipe[stage] = cmp_pipe[stage-1];
      err_expect[stage] = err_expect[stage-1];
    end
    read_pipe[0] = req_read;
    read_expect[0] = req_read ? model[req_addr] : '0;
    cmp_pipe[0] = req_read && bist_en && bist_cmp;
    err_expect[0] = cmp_pipe[0] && (model[req_addr] != {64{bist_data}});
    if (req_write) begin
      model[req_addr] = req_wdata;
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
    repeat (3) @(posedge clk);

    // Fill every word, then random reads and writes
    for (int word = 0; word < DEPTH; word++) begin
      en <= 1'b1;
      we <= 1'b1;
      addr <= AW'(word);
      wdata <= {$urandom(), $urandom()};
      @(posedge clk);
    end
    repeat (4000) begin
      en <= ($urandom_range(0, 3) != 0);
      we <= ($urandom_range(0, 2) == 0);
      addr <= AW'($urandom_range(0, DEPTH - 1));
      wdata <= {$urandom(), $urandom()};
      @(posedge clk);
    end
    en <= 1'b0;
    repeat (3) @(posedge clk);

    // BIST port: zero background over the whole address range, then random traffic
    bist_en <= 1'b1;
    if ($test$plusargs("bad_bist")) begin
      bist_en <= 1'b0;
      bist_men <= 1'b1;
    end
    @(posedge clk);
    for (int word = 0; word < 1024; word++) begin
      bist_men <= 1'b1;
      bist_we <= 1'b1;
      bist_addr <= 10'(word);
      bist_data <= 1'b0;
      @(posedge clk);
    end
    repeat (6000) begin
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

    // Functional reads of what the BIST port left
    repeat (500) begin
      en <= 1'b1;
      we <= 1'b0;
      addr <= AW'($urandom_range(0, DEPTH - 1));
      @(posedge clk);
    end
    en <= 1'b0;
    repeat (4) @(posedge clk);

    $display("tb_sram_sp DEPTH=%0d: %0d reads checked, %0d compares, %0d errors flagged, %0d failures",
             DEPTH, read_checks, cmp_checks, err_seen, failures);
    if (failures != 0 || read_checks < 3000 || cmp_checks < 1000 || err_seen == 0 || err_seen == cmp_checks) begin
      $fatal(1, "tb_sram_sp DEPTH=%0d FAILED", DEPTH);
    end
    $display("tb_sram_sp DEPTH=%0d PASSED", DEPTH);
    $finish;
  end

endmodule
