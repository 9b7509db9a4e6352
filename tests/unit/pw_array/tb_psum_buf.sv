`timescale 1ns/1ps
// Partial-sum store bench: back-to-back re-reads of a few words exercise every forwarding path, and a
// second store built without forwarding, as in the array, takes the requests in the array's order
module tb_psum_buf;

  localparam int LANES = 8;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic                   req_valid = 1'b0;
  logic                   req_first = 1'b0;
  logic                   req_last = 1'b0;
  logic [7:0]             req_addr = '0;
  logic [LANES-1:0][23:0] add_data;
  logic                   sum_valid;
  logic [LANES-1:0][23:0] sum_data;
  logic [7:0]             sum_addr;
  logic                   bist_en = 1'b0;
  logic                   bist_men = 1'b0;
  logic                   bist_we = 1'b0;
  logic [9:0]             bist_addr = '0;
  logic                   bist_data = 1'b0;
  logic                   bist_cmp = 1'b0;
  logic                   bist_err;
  logic                   array_order = 1'b0;
  logic                   direct_valid;
  logic [LANES-1:0][23:0] direct_data;
  logic [7:0]             direct_addr;
  logic                   direct_bist_err;

  psum_buf #(
    .LANES      (LANES),
    .MIN_REREAD (1)
  ) dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .req_valid (req_valid),
    .req_first (req_first),
    .req_last  (req_last),
    .req_addr  (req_addr),
    .add_data  (add_data),
    .sum_valid (sum_valid),
    .sum_data  (sum_data),
    .sum_addr  (sum_addr),
    .test_mode (1'b0),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_data (bist_data),
    .bist_cmp  (bist_cmp),
    .bist_err  (bist_err)
  );

  psum_buf #(
    .LANES      (LANES),
    .MIN_REREAD (128)
  ) dut_direct (
    .clk       (clk),
    .rst_n     (rst_n),
    .req_valid (req_valid && array_order),
    .req_first (req_first),
    .req_last  (req_last),
    .req_addr  (req_addr),
    .add_data  (add_data),
    .sum_valid (direct_valid),
    .sum_data  (direct_data),
    .sum_addr  (direct_addr),
    .test_mode (1'b0),
    .bist_en   (1'b0),
    .bist_men  (1'b0),
    .bist_we   (1'b0),
    .bist_addr ('0),
    .bist_data (1'b0),
    .bist_cmp  (1'b0),
    .bist_err  (direct_bist_err)
  );

  int errors = 0;
  int checked = 0;

  // Lane sums follow their request by two cycles
  logic [LANES-1:0][23:0] add_next;
  logic [LANES-1:0][23:0] add_delay;

  always_ff @(posedge clk) begin
    add_delay <= add_next;
    add_data <= add_delay;
  end

  // Reference: the value of each word after the requests so far
  logic [LANES-1:0][23:0] stored [256];
  logic [LANES-1:0][23:0] expected [$];
  logic [LANES-1:0][23:0] expected_direct [$];
  logic [7:0]             expected_addr [$];
  logic [7:0]             expected_direct_addr [$];
  int                     checked_direct = 0;

  task automatic request(bit valid, bit first, bit last, int addr);
    logic [LANES-1:0][23:0] value;
    for (int lane = 0; lane < LANES; lane++) begin
      add_next[lane] = 24'($urandom);
    end
    req_valid <= valid;
    req_first <= first;
    req_last <= last;
    req_addr <= 8'(addr);
    if (valid) begin
      for (int lane = 0; lane < LANES; lane++) begin
        value[lane] = (first ? 24'd0 : stored[addr][lane]) + add_next[lane];
      end
      if (last) begin
        expected.push_back(value);
        expected_addr.push_back(8'(addr));
        if (array_order) begin
          expected_direct.push_back(value);
          expected_direct_addr.push_back(8'(addr));
        end
      end else begin
        stored[addr] = value;
      end
    end
    @(negedge clk);
  endtask

  always @(negedge clk) begin
    if (rst_n && sum_valid) begin
      if (expected.size() == 0) begin
        $display("ERROR: sum without a last request");
        errors++;
      end else begin
        automatic logic [LANES-1:0][23:0] value = expected.pop_front();
        automatic logic [7:0] addr = expected_addr.pop_front();
        checked++;
        if (sum_data !== value || sum_addr !== addr) begin
          errors++;
          if (errors < 10) begin
            $display("ERROR: sum %0d: got %h at word %0d, expected %h at word %0d", checked, sum_data, sum_addr,
                     value, addr);
          end
        end
      end
    end
  end

  // The store without forwarding sees only the array's order, whose words all
  // open with a first request, so it gives the same sums as the reference.
  always @(negedge clk) begin
    if (rst_n && direct_valid) begin
      if (expected_direct.size() == 0) begin
        $display("ERROR: sum without a last request from the store without forwarding");
        errors++;
      end else begin
        automatic logic [LANES-1:0][23:0] value = expected_direct.pop_front();
        automatic logic [7:0] addr = expected_direct_addr.pop_front();
        checked_direct++;
        if (direct_data !== value || direct_addr !== addr) begin
          errors++;
          if (errors < 10) begin
            $display("ERROR: sum %0d without forwarding: got %h at word %0d, expected %h at word %0d",
                     checked_direct, direct_data, direct_addr, value, addr);
          end
        end
      end
    end
  end

  // Forwarding coverage
  int hits [3];

  always @(negedge clk) begin
    if (rst_n && dut.forward) begin
      if (dut.hit_read) begin
        hits[0]++;
      end else if (dut.hit_add) begin
        hits[1]++;
      end else begin
        hits[2]++;
      end
    end
  end

  initial begin
    automatic int words = 6;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // Open every word used
    for (int addr = 0; addr < words; addr++) begin
      request(1'b1, 1'b1, 1'b0, addr);
    end

    // Random requests to a handful of words, mostly back to back
    for (int n = 0; n < 20000; n++) begin
      automatic int addr = $urandom % words;
      automatic int kind = $urandom % 10;
      if (($urandom % 8) == 0) begin
        request(1'b0, 1'b0, 1'b0, 0);
      end else begin
        request(1'b1, kind == 0, kind == 1, addr);
      end
    end

    // Sixteen-pixel tiles in the array's own order never forward
    array_order = 1'b1;
    for (int ig = 0; ig < 4; ig++) begin
      for (int og = 0; og < 8; og++) begin
        for (int px = 0; px < 16; px++) begin
          request(1'b1, ig == 0, ig == 3, 128 + og*16 + px);
        end
      end
    end
    request(1'b0, 1'b0, 1'b0, 0);
    array_order = 1'b0;
    repeat (6) @(negedge clk);

    // Memory test port: write ones to one word, then compare it against ones and zeros
    // bist_err is a one-cycle pulse three edges after the compared read.
    bist_en <= 1'b1;
    @(negedge clk);
    bist_men <= 1'b1;
    bist_we <= 1'b1;
    bist_data <= 1'b1;
    bist_addr <= 10'd7;
    @(negedge clk);
    bist_we <= 1'b0;
    bist_cmp <= 1'b1;
    @(negedge clk);
    bist_men <= 1'b0;
    bist_cmp <= 1'b0;
    repeat (2) @(negedge clk);
    if (bist_err !== 1'b0) begin
      $display("ERROR: compare of a good word failed");
      errors++;
    end
    bist_men <= 1'b1;
    bist_cmp <= 1'b1;
    bist_data <= 1'b0;
    @(negedge clk);
    bist_men <= 1'b0;
    bist_cmp <= 1'b0;
    repeat (2) @(negedge clk);
    if (bist_err !== 1'b1) begin
      $display("ERROR: compare against the wrong background passed");
      errors++;
    end
    bist_en <= 1'b0;

    if (expected_direct.size() != 0 || checked_direct != 128) begin
      $display("ERROR: %0d sums without forwarding checked, %0d never came out", checked_direct,
               expected_direct.size());
      errors++;
    end
    if (expected.size() != 0) begin
      $display("ERROR: %0d sums never came out", expected.size());
      errors++;
    end
    for (int kind = 0; kind < 3; kind++) begin
      if (hits[kind] == 0) begin
        $display("ERROR: forwarding path %0d never used", kind);
        errors++;
      end
    end
    $display("%0d sums checked without forwarding", checked_direct);
    $display("%0d sums checked, forwarded from one, two and three requests back: %0d %0d %0d", checked, hits[0],
             hits[1], hits[2]);
    $display("%0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
    if (errors != 0) begin
      $fatal(1, "tb_psum_buf: %0d errors", errors);
    end
    $finish;
  end

endmodule
