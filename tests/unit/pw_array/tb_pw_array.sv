`timescale 1ns/1ps
// Pointwise array bench: random weights, biases, scales and blocks, every result word checked
module tb_pw_array;

  import bifpn_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // Device under test
  logic              blk_free;
  logic              dw_valid = 1'b0;
  logic [15:0]       dw_data = '0;
  logic [3:0]        dw_pixel = '0;
  logic [3:0]        dw_channel = '0;
  logic              dw_block_last = 1'b0;
  logic [2:0]        seg_node = '0;
  logic [5:0]        seg_row = '0;
  logic [1:0]        seg_index = '0;
  logic [4:0]        seg_pixels = '0;
  logic              seg_row_last = 1'b0;
  logic              pw_en;
  logic [2:0]        pw_node;
  logic [8:0]        pw_addr;
  logic [63:0]       pw_rdata;
  logic              bias_en;
  logic [9:0]        bias_addr;
  logic [63:0]       bias_rdata;
  logic [7:0][15:0]  scale;
  logic [7:0][4:0]   shift;
  logic              out_valid;
  logic [63:0]       out_data;
  logic [2:0]        out_node;
  logic [5:0]        out_row;
  logic [5:0]        out_pixel;
  logic [2:0]        out_og;
  logic              out_row_last;
  logic              out_issue;
  logic [4:0]        out_issue_words;
  logic              out_room;
  logic              array_idle;
  logic              bist_err;

  pw_array dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (1'b0),
    .blk_free        (blk_free),
    .dw_valid        (dw_valid),
    .dw_data         (dw_data),
    .dw_pixel        (dw_pixel),
    .dw_channel      (dw_channel),
    .dw_block_last   (dw_block_last),
    .seg_node        (seg_node),
    .seg_row         (seg_row),
    .seg_index       (seg_index),
    .seg_pixels      (seg_pixels),
    .seg_row_last    (seg_row_last),
    .pw_en           (pw_en),
    .pw_node         (pw_node),
    .pw_addr         (pw_addr),
    .pw_rdata        (pw_rdata),
    .bias_en         (bias_en),
    .bias_addr       (bias_addr),
    .bias_rdata      (bias_rdata),
    .scale           (scale),
    .shift           (shift),
    .out_valid       (out_valid),
    .out_data        (out_data),
    .out_node        (out_node),
    .out_row         (out_row),
    .out_pixel       (out_pixel),
    .out_og          (out_og),
    .out_row_last    (out_row_last),
    .out_issue       (out_issue),
    .out_issue_words (out_issue_words),
    .out_room        (out_room),
    .array_idle      (array_idle),
    .bist_en         (1'b0),
    .bist_men        (1'b0),
    .bist_we         (1'b0),
    .bist_addr       (10'd0),
    .bist_data       (1'b0),
    .bist_cmp        (1'b0),
    .bist_err        (bist_err)
  );

  int errors = 0;
  int mismatched_data = 0;
  int checked = 0;

  // Layer parameters
  byte     weight [8][64][64];
  shortint bias [8][64];
  int      node_scale [8];
  int      node_shift [8];

  logic [63:0] pw_memory [8][512];
  logic [63:0] param_memory [2][512];

  task automatic make_parameters();
    for (int n = 0; n < 8; n++) begin
      for (int o = 0; o < 64; o++) begin
        for (int i = 0; i < 64; i++) begin
          weight[n][o][i] = byte'($urandom);
        end
        bias[n][o] = shortint'($urandom);
      end
      node_scale[n] = 1 + ($urandom % 65535);
      node_shift[n] = $clog2(node_scale[n]) + 8 + ($urandom % 5);
    end

    // Extremes: full-scale weights and no rounding, and the longest shift
    for (int o = 0; o < 64; o++) begin
      for (int i = 0; i < 64; i++) begin
        weight[4][o][i] = -8'sd128;
      end
    end
    node_scale[4] = 65535;
    node_shift[4] = 31;
    node_scale[1] = 1;
    node_shift[1] = 0;
    node_scale[5] = 3;
    node_shift[5] = 1;

    for (int n = 0; n < 8; n++) begin
      for (int ig = 0; ig < 4; ig++) begin
        for (int og = 0; og < 8; og++) begin
          for (int k = 0; k < 16; k++) begin
            for (int o = 0; o < 8; o++) begin
              pw_memory[n][(ig*8 + og)*16 + k][8*o +: 8] = weight[n][8*og + o][16*ig + k];
            end
          end
        end
      end
      for (int j = 0; j < 16; j++) begin
        for (int i = 0; i < 4; i++) begin
          param_memory[n / 4][288 + (n % 4)*16 + j][16*i +: 16] = bias[n][4*j + i];
        end
      end
      scale[n] = 16'(node_scale[n]);
      shift[n] = 5'(node_shift[n]);
    end
  endtask

  // Weight and parameter SRAMs, two cycles of latency
  // Data outside a requested cycle is random, so a word taken at the wrong time shows.
  logic [63:0] pw_stage;
  logic [63:0] bias_stage;

  always_ff @(posedge clk) begin
    pw_stage <= pw_en ? pw_memory[pw_node][pw_addr] : {$urandom, $urandom};
    pw_rdata <= pw_stage;
    bias_stage <= bias_en ? param_memory[bias_addr[9]][bias_addr[8:0]] : {$urandom, $urandom};
    bias_rdata <= bias_stage;
  end

  // Output side: a 32-word FIFO with its room count, drained at random
  int  fifo_words = 0;
  int  pending_words = 0;
  int  drain_percent = 100;
  logic drain_hold;
  int  issued_tiles = 0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_room <= 1'b1;
    end else begin
      automatic int fifo_next = fifo_words;
      automatic int pending_next = pending_words;
      if (out_issue) begin
        pending_next += int'(out_issue_words);
        issued_tiles++;
      end
      if (out_valid) begin
        pending_next--;
        if (out_node >= 3) begin
          fifo_next++;
        end
      end
      if (fifo_words > 0 && !drain_hold && ($urandom % 100) < drain_percent) begin
        fifo_next--;
      end
      if (fifo_next > 32) begin
        $display("ERROR: output FIFO overflow: %0d words", fifo_next);
        errors++;
      end
      if (pending_next < 0) begin
        $display("ERROR: result word without an issued tile");
        errors++;
      end
      fifo_words <= fifo_next;
      pending_words <= pending_next;
      out_room <= fifo_next + pending_next <= 16;
    end
  end

  // Segments and expected results
  typedef struct {
    int  node;
    int  row;
    int  index;
    int  pixels;
    bit  row_last;
    byte data [16][64];
  } segment_t;

  typedef struct {
    logic [63:0] data;
    int          node;
    int          row;
    int          pixel;
    int          og;
    bit          row_last;
  } result_t;

  result_t expected [$];

  function automatic byte requantize(longint sum, int node, int channel);
    longint value;
    value = (sum + longint'(bias[node][channel])) * longint'(node_scale[node]);
    if (node_shift[node] > 0) begin
      value += longint'(1) <<< (node_shift[node] - 1);
    end
    value = value >>> node_shift[node];
    if (value > 127) begin
      return 8'sd127;
    end
    if (value < -128) begin
      return -8'sd128;
    end
    return byte'(value);
  endfunction

  task automatic expect_segment(const ref segment_t segment);
    for (int og = 0; og < 8; og++) begin
      for (int px = 0; px < segment.pixels; px++) begin
        result_t result;
        for (int o = 0; o < 8; o++) begin
          longint sum = 0;
          for (int i = 0; i < 64; i++) begin
            sum += longint'(weight[segment.node][8*og + o][i]) * longint'(segment.data[px][i]);
          end
          result.data[8*o +: 8] = requantize(sum, segment.node, 8*og + o);
        end
        result.node = segment.node;
        result.row = segment.row;
        result.pixel = segment.index*16 + px;
        result.og = og;
        result.row_last = segment.row_last && og == 7 && px == segment.pixels - 1;
        expected.push_back(result);
      end
    end
  endtask

  // Front end: one block per input group, channel group, then pixel, then pair
  // A block starts in the first cycle where blk_free is high, which may be the
  // cycle after the last beat of the previous block.
  int gap_percent = 0;

  task automatic send_segment(const ref segment_t segment);
    for (int ig = 0; ig < 4; ig++) begin
      while (!blk_free) begin
        dw_valid <= 1'b0;
        dw_block_last <= 1'b0;
        @(negedge clk);
      end
      for (int group = 0; group < 2; group++) begin
        for (int px = 0; px < segment.pixels; px++) begin
          for (int pair = 0; pair < 4; pair++) begin
            automatic int channel = 8*group + 2*pair;
            while (($urandom % 100) < gap_percent) begin
              dw_valid <= 1'b0;
              @(negedge clk);
            end
            dw_valid <= 1'b1;
            dw_data <= {segment.data[px][16*ig + channel + 1], segment.data[px][16*ig + channel]};
            dw_pixel <= 4'(px);
            dw_channel <= 4'(channel);
            dw_block_last <= group == 1 && px == segment.pixels - 1 && pair == 3;
            seg_node <= 3'(segment.node);
            seg_row <= 6'(segment.row);
            seg_index <= 2'(segment.index);
            seg_pixels <= 5'(segment.pixels);
            seg_row_last <= segment.row_last;
            @(negedge clk);
          end
        end
      end
    end
    dw_valid <= 1'b0;
    dw_block_last <= 1'b0;
  endtask

  function automatic int node_width(int node);
    return int'(level_width(node_level(3'(node))));
  endfunction

  task automatic send_row(int node, int row, int fill);
    automatic int width = node_width(node);
    automatic int count = (width + 15) / 16;
    for (int index = 0; index < count; index++) begin
      segment_t segment;
      segment.node = node;
      segment.row = row;
      segment.index = index;
      segment.pixels = width < 16 ? width : 16;
      segment.row_last = index == count - 1;
      for (int px = 0; px < 16; px++) begin
        for (int c = 0; c < 64; c++) begin
          segment.data[px][c] = fill == 0 ? byte'($urandom) : byte'(fill);
        end
      end
      expect_segment(segment);
      send_segment(segment);
    end
  endtask

  // Result check
  always @(negedge clk) begin
    if (rst_n && out_valid) begin
      if (expected.size() == 0) begin
        $display("ERROR: unexpected result word, node %0d row %0d pixel %0d og %0d", out_node, out_row, out_pixel,
               out_og);
        errors++;
      end else begin
        automatic result_t result = expected.pop_front();
        checked++;
        if (out_data !== result.data) begin
          mismatched_data++;
        end
        if (out_data !== result.data || out_node !== 3'(result.node) || out_row !== 6'(result.row)
            || out_pixel !== 6'(result.pixel) || out_og !== 3'(result.og)
            || out_row_last !== result.row_last) begin
          errors++;
          if (errors < 10) begin
            $display("ERROR: word %0d: got %h node %0d row %0d pixel %0d og %0d last %0d, expected %h node %0d row %0d pixel %0d og %0d last %0d",
                   checked, out_data, out_node, out_row, out_pixel, out_og, out_row_last, result.data, result.node,
                   result.row, result.pixel, result.og, result.row_last);
          end
        end
      end
    end
  end

  // Weight-read gaps, for the back-to-back check
  // Only gaps between two reads count, not the time before the first or after
  // the last. The first tile is fetched while its block fills and waits for
  // the block's last beat, so reads count from the first block's end on.
  bit      watch_gaps = 1'b0;
  bit      first_block_sent = 1'b0;
  longint  cycle = 0;
  longint  last_read_cycle = -1;
  longint  pw_read_cycles = 0;
  longint  pw_idle_cycles = 0;

  always @(negedge clk) begin
    cycle++;
    if (watch_gaps && dw_valid && dw_block_last) begin
      first_block_sent = 1'b1;
    end
    if (watch_gaps && first_block_sent && pw_en) begin
      if (last_read_cycle >= 0) begin
        pw_idle_cycles += cycle - last_read_cycle - 1;
      end
      last_read_cycle = cycle;
      pw_read_cycles++;
    end
  end

  // Beats written into a buffer while its last tile still reads it. These
  // show that the bench uses the early release of a buffer.
  int early_beats = 0;

  always @(negedge clk) begin
    if (rst_n && dut.in_valid && dut.compute_valid && dut.compute_tile.buffer == dut.fill_sel) begin
      early_beats++;
    end
  end

  // Issue to first word of the tile, a fixed latency
  localparam int ISSUE_LATENCY = 9;

  longint issue_cycles [$];

  always @(negedge clk) begin
    if (rst_n && out_issue) begin
      issue_cycles.push_back(cycle);
    end
    if (rst_n && out_valid && out_pixel[3:0] == 4'd0) begin
      if (issue_cycles.size() == 0) begin
        $display("ERROR: output tile without out_issue");
        errors++;
      end else begin
        automatic longint issued = issue_cycles.pop_front();
        if (cycle - issued != ISSUE_LATENCY) begin
          $display("ERROR: first word %0d cycles after out_issue", cycle - issued);
          errors++;
        end
      end
    end
  end

  // Output hold
  int hold_cycles = 0;
  int hold_start_tiles = 0;
  int held_tiles = 0;

  assign drain_hold = hold_cycles > 0;

  always @(negedge clk) begin
    if (hold_cycles > 0) begin
      hold_cycles--;
      if (hold_cycles == 0) begin
        held_tiles = issued_tiles - hold_start_tiles;
      end
    end
  end

  task automatic wait_idle();
    automatic int cycles = 0;
    do begin
      @(negedge clk);
      cycles++;
    end while (!(array_idle && expected.size() == 0) && cycles < 200000);
    if (cycles >= 200000) begin
      $display("ERROR: array not idle, %0d words outstanding", expected.size());
      errors++;
    end
  endtask

  initial begin
    automatic int rows = 40;
    void'($value$plusargs("rows=%d", rows));
    make_parameters();
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    if (!array_idle || !blk_free) begin
      $display("ERROR: array not idle after reset");
      errors++;
    end

    // Back to back: rows of different nodes at full rate must keep the weight reads busy,
    // including 16-pixel segments, whose blocks take as long to send as to compute.
    $display("phase 1: back-to-back segments of 16, 8 and 4 pixels");
    watch_gaps = 1'b1;
    send_row(3, 20, 0);
    send_row(4, 9, 0);
    send_row(3, 21, 0);
    send_row(0, 0, 0);
    send_row(6, 5, 0);
    send_row(7, 1, 0);
    send_row(0, 7, 0);
    send_row(7, 3, 0);
    send_row(6, 2, 0);
    wait_idle();
    watch_gaps = 1'b0;
    $display("%0d weight reads, %0d idle cycles between them, %0d beats into a buffer still being read",
             pw_read_cycles, pw_idle_cycles, early_beats);
    if (pw_idle_cycles != 0) begin
      $display("ERROR: weight reads paused %0d cycles between back-to-back segments", pw_idle_cycles);
      errors++;
    end
    if (pw_read_cycles != (4 + 2 + 4 + 6) * 32 * 16 - 15) begin
      $display("ERROR: %0d weight reads counted", pw_read_cycles);
      errors++;
    end
    if (early_beats == 0) begin
      $display("ERROR: no block was sent while the previous block in its buffer was still read");
      errors++;
    end

    // Extremes: all inputs -128 against node 4's full-scale weights
    $display("phase 2: full-scale sums");
    send_row(4, 3, -128);
    send_row(5, 0, 127);
    wait_idle();

    // Random rows with front-end gaps and a slow output side
    $display("phase 3: random rows, gaps and output back-pressure");
    gap_percent = 20;
    drain_percent = 30;
    for (int r = 0; r < rows; r++) begin
      automatic int node = $urandom % 8;
      send_row(node, $urandom % node_width(node), 0);
    end
    wait_idle();

    // Output held off for 3,000 cycles while P3 rows queue up
    $display("phase 4: output held");
    gap_percent = 0;
    drain_percent = 100;
    hold_start_tiles = issued_tiles;
    hold_cycles = 3000;
    send_row(3, 10, 0);
    send_row(1, 4, 0);
    send_row(3, 11, 0);
    if (hold_cycles != 0 || held_tiles > 2) begin
      $display("ERROR: %0d output tiles issued while the output was held", held_tiles);
      errors++;
    end
    wait_idle();

    if (bist_err !== 1'b0) begin
      $display("ERROR: bist_err set outside the memory test");
      errors++;
    end
    if (checked == 0) begin
      errors++;
    end
    $display("%0d words checked, %0d with wrong data, %0d tiles issued", checked, mismatched_data, issued_tiles);
    $display("%0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
    if (errors != 0) begin
      $fatal(1, "tb_pw_array: %0d errors", errors);
    end
    $finish;
  end

endmodule
