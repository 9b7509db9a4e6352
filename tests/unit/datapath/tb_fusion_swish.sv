// Self-checking bench of fusion_swish against a reference written from the specification
module tb_fusion_swish;

  localparam int TAG_BITS = 16;
  localparam int LATENCY  = 8;

  logic                clk = 1'b0;
  logic                rst_n = 1'b1;
  logic                in_valid = 1'b0;
  logic [63:0]         in_x0 = '0;
  logic [63:0]         in_x1 = '0;
  logic [63:0]         in_x2 = '0;
  logic [7:0]          w0 = '0;
  logic [7:0]          w1 = '0;
  logic [7:0]          w2 = '0;
  logic [2:0]          fs = '0;
  logic [TAG_BITS-1:0] in_tag = '0;
  logic                out_valid;
  logic [63:0]         out_fused;
  logic [TAG_BITS-1:0] out_tag;

  fusion_swish #(.TAG_BITS(TAG_BITS)) dut (.*);

  always #5 clk = !clk;

  // Reference
  function automatic int sat8(input int value);
    if (value > 127) return 127;
    if (value < -128) return -128;
    return value;
  endfunction

  function automatic int swish(input int y, input int shift);
    int s;
    s = y * (1 << (6 - shift)) + 128;
    if (s < 0) s = 0;
    if (s > 256) s = 256;
    return (y * s + 128) >>> 8;
  endfunction

  function automatic logic [63:0] reference(input logic [63:0] x0, input logic [63:0] x1,
                                            input logic [63:0] x2, input int a, input int b,
                                            input int c, input int shift);
    logic [63:0] word;
    for (int k = 0; k < 8; k++) begin
      int t;
      int y;
      t = a * int'($signed(x0[8*k +: 8])) + b * int'($signed(x1[8*k +: 8])) + c * int'($signed(x2[8*k +: 8]));
      y = sat8((t + 64) >>> 7);
      word[8*k +: 8] = 8'(swish(y, shift));
    end
    return word;
  endfunction

  // Scoreboard
  typedef struct {
    int                  cycle;
    logic [63:0]         word;
    logic [TAG_BITS-1:0] tag;
  } expect_t;

  expect_t expected [$];
  int      cycle = 0;
  int      errors = 0;
  int      checked = 0;

  // Outputs are checked from the end of the first reset on
  logic armed = 1'b0;

  always @(negedge clk) begin
    cycle++;
    if (armed && out_valid) begin
      if (expected.size() == 0) begin
        $display("ERROR cycle %0d: out_valid with nothing expected", cycle);
        errors++;
      end else begin
        expect_t head;
        head = expected.pop_front();
        if (head.cycle != cycle || head.word !== out_fused || head.tag !== out_tag) begin
          $display("ERROR cycle %0d (expected %0d): fused %h tag %h, expected %h tag %h",
                   cycle, head.cycle, out_fused, out_tag, head.word, head.tag);
          errors++;
        end
        checked++;
      end
    end
  end

  task automatic step(input logic [63:0] x0, input logic [63:0] x1, input logic [63:0] x2,
                      input logic [7:0] a, input logic [7:0] b, input logic [7:0] c,
                      input logic [2:0] shift, input int gap);
    expect_t item;
    repeat (gap) @(negedge clk);
    #1;
    in_valid = 1'b1;
    in_x0    = x0;
    in_x1    = x1;
    in_x2    = x2;
    w0       = a;
    w1       = b;
    w2       = c;
    fs       = shift;
    in_tag   = TAG_BITS'($urandom);
    item.cycle = cycle + LATENCY;
    item.word  = reference(x0, x1, x2, int'(a), int'(b), int'(c), int'(shift));
    item.tag   = in_tag;
    expected.push_back(item);
    @(negedge clk);
    #1;
    in_valid = 1'b0;
    in_x0    = {$urandom, $urandom};
    w0       = 8'($urandom);
    fs       = 3'($urandom);
  endtask

  function automatic logic [63:0] random_word();
    return {$urandom, $urandom};
  endfunction

  initial begin
    #1;
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    armed = 1'b1;
    repeat (2) @(negedge clk);

    // Swish of every y at every fs, y = x0 through w0 = 128
    for (int shift = 0; shift <= 6; shift++) begin
      for (int base = -128; base < 128; base += 8) begin
        logic [63:0] x0;
        for (int k = 0; k < 8; k++) x0[8*k +: 8] = 8'(base + k);
        step(x0, random_word(), random_word(), 8'd128, 8'd0, 8'd0, 3'(shift), 3);
      end
    end

    // Saturation both ways
    step({8{8'sd127}}, {8{8'sd127}}, {8{8'sd127}}, 8'd255, 8'd255, 8'd255, 3'd0, 3);
    step({8{8'h80}}, {8{8'h80}}, {8{8'h80}}, 8'd255, 8'd255, 8'd255, 3'd6, 3);
    step({8{8'h80}}, {8{8'sd127}}, {8{8'h80}}, 8'd255, 8'd1, 8'd200, 3'd2, 5);

    // Random steps, back to back and with gaps
    for (int n = 0; n < 3000; n++) begin
      step(random_word(), random_word(), ($urandom % 3 == 0) ? 64'd0 : random_word(),
           8'($urandom), 8'($urandom), 8'($urandom), 3'($urandom % 7),
           ($urandom % 2 == 0) ? 3 : 3 + $urandom % 6);
    end

    repeat (LATENCY + 4) @(negedge clk);
    if (expected.size() != 0) begin
      $display("ERROR: %0d results missing", expected.size());
      errors++;
    end
    if (errors != 0) $fatal(1, "tb_fusion_swish FAILED: %0d errors in %0d words", errors, checked);
    $display("tb_fusion_swish PASSED: %0d words", checked);
    $finish;
  end

endmodule
