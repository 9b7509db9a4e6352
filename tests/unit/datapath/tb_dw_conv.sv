// Self-checking bench of dw_conv against a reference window written from the specification
module tb_dw_conv;

  localparam int TAG_BITS = 16;
  localparam int LATENCY  = 4;
  localparam int CYCLES   = 40000;

  logic                clk;
  logic                rst_n;
  logic                push_valid;
  logic [63:0]         push_top;
  logic [63:0]         push_mid;
  logic [63:0]         push_bottom;
  logic                push_emit;
  logic                push_group_start;
  logic [TAG_BITS-1:0] push_tag;
  logic                kw_valid;
  logic [3:0]          kw_tap;
  logic [63:0]         kw_data;
  logic [3:0]          ds;
  logic                dw_valid;
  logic [15:0]         dw_data;
  logic [1:0]          dw_pair;
  logic [TAG_BITS-1:0] dw_tag;

  dw_conv #(.TAG_BITS(TAG_BITS)) dut (.*);

  initial clk = 1'b0;
  always #5 clk = !clk;

  // Reference state
  logic [63:0] window [3][3];
  logic [63:0] shadow [9];
  logic [63:0] active [9];

  function automatic int depthwise(input int channel, input int shift, output int sum);
    int result;
    sum = 0;
    for (int row = 0; row < 3; row++) begin
      for (int column = 0; column < 3; column++) begin
        sum += int'($signed(active[3*row+column][8*channel +: 8])) * int'($signed(window[row][column][8*channel +: 8]));
      end
    end
    result = (shift == 0) ? sum : (sum + (1 << (shift - 1))) >>> shift;
    return result;
  endfunction

  // Scoreboard
  typedef struct {
    int                  cycle;
    logic [1:0]          pair;
    logic [15:0]         data;
    logic [TAG_BITS-1:0] tag;
  } beat_t;

  beat_t beats [$];
  int    cycle;
  int    errors;
  int    checked;

  // Outputs are checked from the end of the first reset on
  logic armed = 1'b0;

  always @(negedge clk) begin
    cycle++;
    if (armed && dw_valid) begin
      if (beats.size() == 0) begin
        $display("ERROR cycle %0d: dw_valid with nothing expected", cycle);
        errors++;
      end else begin
        beat_t head;
        head = beats.pop_front();
        if (head.cycle != cycle || head.pair !== dw_pair || head.data !== dw_data || head.tag !== dw_tag) begin
          $display("ERROR cycle %0d (expected %0d): pair %0d data %h tag %h, expected pair %0d data %h tag %h",
                   cycle, head.cycle, dw_pair, dw_data, dw_tag, head.pair, head.data, head.tag);
          errors++;
        end
        checked++;
      end
    end
  end

  // Words biased toward the extremes, so that sums saturate both ways
  function automatic logic [63:0] feature_word(input int mode);
    case (mode)
      0: return {8{8'sd127}};
      1: return {8{8'h80}};
      default: return {$urandom, $urandom};
    endcase
  endfunction

  // Coverage
  int saturated_high;
  int saturated_low;
  int shift_zero;
  int shift_max;
  int pushes_in_flight;
  int back_to_back;
  int switches_in_flight;
  int switches_on_emit;
  int kw_with_switch;

  initial begin
    int last_emit;
    int last_push;
    int last_switch;
    int mode;
    cycle = 0;
    errors = 0;
    checked = 0;
    last_emit = -100;
    last_push = -100;
    last_switch = -100;
    mode = 2;
    rst_n = 1'b1;
    push_valid = 1'b0;
    push_emit = 1'b0;
    push_group_start = 1'b0;
    kw_valid = 1'b0;
    kw_tap = '0;
    kw_data = '0;
    ds = '0;
    push_top = '0;
    push_mid = '0;
    push_bottom = '0;
    push_tag = '0;
    #1;
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    armed = 1'b1;

    // Load every tap, then switch with the first push
    for (int tap = 0; tap < 9; tap++) begin
      @(negedge clk);
      #1;
      kw_valid = 1'b1;
      kw_tap = 4'(tap);
      kw_data = {$urandom, $urandom};
      shadow[tap] = kw_data;
    end

    // Fill the window, switching to the loaded set with the first column
    for (int column = 0; column < 3; column++) begin
      @(negedge clk);
      #1;
      kw_valid = 1'b0;
      push_valid = 1'b1;
      push_group_start = (column == 0);
      push_top = {$urandom, $urandom};
      push_mid = {$urandom, $urandom};
      push_bottom = {$urandom, $urandom};
      if (column == 0) active = shadow;
      for (int row = 0; row < 3; row++) begin
        window[row][0] = window[row][1];
        window[row][1] = window[row][2];
      end
      window[0][2] = push_top;
      window[1][2] = push_mid;
      window[2][2] = push_bottom;
    end

    for (int n = 0; n < CYCLES; n++) begin
      logic reads_remain;
      logic kw_allowed;
      @(negedge clk);
      #1;
      if ($urandom % 200 == 0) mode = $urandom % 4;
      reads_remain = (cycle - last_emit >= 1) && (cycle - last_emit <= 3);

      // Push, never in the cycle after an emit
      push_valid = (($urandom % 10) < 6) && (cycle != last_emit + 1);
      push_emit = push_valid && (cycle - last_emit >= 4) && ($urandom % 2 == 0);
      push_group_start = push_valid && ($urandom % 16 == 0);
      push_top = feature_word(mode == 3 ? $urandom % 3 : mode);
      push_mid = feature_word(mode == 3 ? $urandom % 3 : mode);
      push_bottom = feature_word(mode == 3 ? $urandom % 3 : mode);
      push_tag = TAG_BITS'($urandom);
      ds = ($urandom % 4 == 0) ? 4'(15 * ($urandom % 2)) : 4'($urandom);
      if (push_valid) begin
        if (reads_remain) pushes_in_flight++;
        if (last_push == cycle - 1) back_to_back++;
        last_push = cycle;
      end
      if (push_group_start) begin
        active = shadow;
        last_switch = cycle;
        if (reads_remain) switches_in_flight++;
        if (push_emit) switches_on_emit++;
      end
      if (push_valid) begin
        for (int row = 0; row < 3; row++) begin
          window[row][0] = window[row][1];
          window[row][1] = window[row][2];
        end
        window[0][2] = push_top;
        window[1][2] = push_mid;
        window[2][2] = push_bottom;
      end
      if (push_emit) begin
        last_emit = cycle;
        if (ds == 0) shift_zero++;
        if (ds == 15) shift_max++;
        for (int pair = 0; pair < 4; pair++) begin
          beat_t beat;
          beat.cycle = cycle + LATENCY + pair;
          beat.pair = 2'(pair);
          beat.tag = push_tag;
          for (int lane = 0; lane < 2; lane++) begin
            int sum;
            int value;
            value = depthwise(2 * pair + lane, int'(ds), sum);
            if (value > 127) begin
              value = 127;
              saturated_high++;
            end else if (value < -128) begin
              value = -128;
              saturated_low++;
            end
            beat.data[8*lane +: 8] = 8'(value);
          end
          beats.push_back(beat);
        end
      end

      // Weight load, never while a switch waits for an emit in flight
      kw_allowed = !(reads_remain && last_switch > last_emit);
      kw_valid = kw_allowed && ($urandom % 4 == 0);
      kw_tap = 4'($urandom % 9);
      kw_data = (mode < 2) ? ((mode == 0) ? {8{8'sd127}} : {8{8'h80}}) : {$urandom, $urandom};
      if (kw_valid) begin
        shadow[kw_tap] = kw_data;
        if (last_switch == cycle) kw_with_switch++;
      end
    end

    @(negedge clk);
    #1;
    push_valid = 1'b0;
    push_emit = 1'b0;
    push_group_start = 1'b0;
    kw_valid = 1'b0;
    repeat (LATENCY + 8) @(negedge clk);

    $display("saturated high %0d low %0d, ds=0 %0d, ds=15 %0d, pushes during an emit %0d, back to back %0d",
             saturated_high, saturated_low, shift_zero, shift_max, pushes_in_flight, back_to_back);
    $display("switches during an emit %0d, on an emit %0d, with a weight load %0d",
             switches_in_flight, switches_on_emit, kw_with_switch);
    if (beats.size() != 0) begin
      $display("ERROR: %0d beats missing", beats.size());
      errors++;
    end
    if (saturated_high == 0 || saturated_low == 0 || shift_zero == 0 || shift_max == 0 ||
        pushes_in_flight == 0 || back_to_back == 0 || switches_in_flight == 0 ||
        switches_on_emit == 0 || kw_with_switch == 0) begin
      $display("ERROR: a case was not reached");
      errors++;
    end
    if (errors != 0) $fatal(1, "tb_dw_conv FAILED: %0d errors in %0d beats", errors, checked);
    $display("tb_dw_conv PASSED: %0d beats", checked);
    $finish;
  end

endmodule
