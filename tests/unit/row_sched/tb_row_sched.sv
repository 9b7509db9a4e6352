// Layer bench of row_sched with the pointwise array, from one case in tests/cases
module tb_row_sched;

  localparam int MAX_FIN = 60000;
  localparam int MAX_FOUT = 50000;
  localparam int MAX_WGT = 6000;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic start = 1'b0;

  always #5 clk = !clk;

  // Reset is asserted by an edge before the first clock, so no register starts unreset.
  initial begin
    #1 rst_n = 1'b0;
  end

  // Case files
  string case_dir;
  logic [83:0] fin_beat [MAX_FIN];
  logic [83:0] fout_beat [MAX_FOUT];
  logic [67:0] wgt_beat [MAX_WGT];
  logic [31:0] scale_word [8];
  logic [31:0] counts [3];

  logic [63:0] param_mem [2][512];
  logic [63:0] pw_mem [8][512];

  logic [7:0][15:0] scale;
  logic [7:0][4:0]  shift;

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) begin
      case_dir = "tests/cases/layer_a";
    end
    $readmemh({case_dir, "/counts.hex"}, counts);
    $readmemh({case_dir, "/fin.hex"}, fin_beat);
    $readmemh({case_dir, "/fout.hex"}, fout_beat);
    $readmemh({case_dir, "/wgt.hex"}, wgt_beat);
    $readmemh({case_dir, "/scale.hex"}, scale_word);
  end

  // Weight blocks into the memories
  initial begin
    int memory;
    int address;
    int remaining;
    #1;
    remaining = 0;
    memory = 0;
    address = 0;
    for (int beat = 0; beat < int'(counts[0]); beat++) begin
      if (wgt_beat[beat][64]) begin
        memory = int'(wgt_beat[beat][3:0]);
        address = int'(wgt_beat[beat][24:16]);
        remaining = int'(wgt_beat[beat][40:32]) + 1;
      end else if (remaining > 0) begin
        if (memory < 8) begin
          pw_mem[memory][address] = wgt_beat[beat][63:0];
        end else begin
          param_mem[memory-8][address] = wgt_beat[beat][63:0];
        end
        address++;
        remaining--;
      end
    end
    for (int node = 0; node < 8; node++) begin
      scale[node] = scale_word[node][15:0];
      shift[node] = scale_word[node][20:16];
    end
  end

  // fin_ stand-in: the head beat is offered when its tag is the expected one
  logic        exp_valid;
  logic [2:0]  exp_node;
  logic [5:0]  exp_row;
  logic        in_valid;
  logic [63:0] in_data;
  logic        in_pop;
  int          fin_index = 0;
  int          fin_gap_seed = 0;
  logic        fin_gap;

  assign in_valid = exp_valid && !fin_gap && fin_index < int'(counts[1])
                    && fin_beat[fin_index][72:70] == exp_node && fin_beat[fin_index][69:64] == exp_row;
  assign in_data = fin_beat[fin_index][63:0];

  always_ff @(posedge clk) begin
    fin_gap <= ($urandom % 100) < fin_gap_seed;
    if (in_pop) begin
      fin_index <= fin_index + 1;
    end
    if (exp_valid && !fin_gap && fin_index < int'(counts[1]) && !in_valid) begin
      $error("fin beat %0d has node %0d row %0d, row_sched expects node %0d row %0d", fin_index,
             fin_beat[fin_index][72:70], fin_beat[fin_index][69:64], exp_node, exp_row);
      $finish;
    end
  end

  // Parameter memories, read data two cycles after the request
  logic [1:0]       prm_en;
  logic [1:0][8:0]  prm_addr;
  logic [1:0][63:0] prm_rdata;
  logic [1:0][63:0] prm_stage;

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (prm_en[bank]) begin
        prm_stage[bank] <= param_mem[bank][prm_addr[bank]];
      end
      prm_rdata[bank] <= prm_stage[bank];
    end
  end

  // Pointwise weight memories
  logic        pw_en;
  logic [2:0]  pw_node;
  logic [8:0]  pw_addr;
  logic [63:0] pw_stage;
  logic [63:0] pw_rdata;

  always_ff @(posedge clk) begin
    if (pw_en) begin
      pw_stage <= pw_mem[pw_node][pw_addr];
    end
    pw_rdata <= pw_stage;
  end

  // Units
  logic        sched_done;
  logic        bias_en;
  logic [9:0]  bias_addr;
  logic [63:0] bias_rdata;
  logic        blk_free;
  logic        dw_valid;
  logic [15:0] dw_data;
  logic [3:0]  dw_pixel;
  logic [3:0]  dw_channel;
  logic        dw_block_last;
  logic [2:0]  seg_node;
  logic [5:0]  seg_row;
  logic [1:0]  seg_index;
  logic [4:0]  seg_pixels;
  logic        seg_row_last;
  logic        out_valid;
  logic [63:0] out_data;
  logic [2:0]  out_node;
  logic [5:0]  out_row;
  logic [5:0]  out_pixel;
  logic [2:0]  out_og;
  logic        out_row_last;
  logic        out_issue;
  logic [4:0]  out_issue_words;
  logic        array_idle;
  logic        bist_err_sched;
  logic        bist_err_array;

  row_sched u_row_sched (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (start),
    .sched_done    (sched_done),
    .exp_valid     (exp_valid),
    .exp_node      (exp_node),
    .exp_row       (exp_row),
    .in_valid      (in_valid),
    .in_data       (in_data),
    .in_pop        (in_pop),
    .prm_en        (prm_en),
    .prm_addr      (prm_addr),
    .prm_rdata     (prm_rdata),
    .bias_en       (bias_en),
    .bias_addr     (bias_addr),
    .bias_rdata    (bias_rdata),
    .blk_free      (blk_free),
    .dw_valid      (dw_valid),
    .dw_data       (dw_data),
    .dw_pixel      (dw_pixel),
    .dw_channel    (dw_channel),
    .dw_block_last (dw_block_last),
    .seg_node      (seg_node),
    .seg_row       (seg_row),
    .seg_index     (seg_index),
    .seg_pixels    (seg_pixels),
    .seg_row_last  (seg_row_last),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_node      (out_node),
    .out_row       (out_row),
    .out_pixel     (out_pixel),
    .out_og        (out_og),
    .bist_en       (1'b0),
    .bist_men      (1'b0),
    .bist_we       (1'b0),
    .bist_addr     (10'd0),
    .bist_data     (1'b0),
    .bist_cmp      (1'b0),
    .bist_err      (bist_err_sched)
  );

  pw_array u_pw_array (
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
    .out_room        (1'b1),
    .array_idle      (array_idle),
    .bist_en         (1'b0),
    .bist_men        (1'b0),
    .bist_we         (1'b0),
    .bist_addr       (10'd0),
    .bist_data       (1'b0),
    .bist_cmp        (1'b0),
    .bist_err        (bist_err_array)
  );

  // Result words of nodes 3 to 7 against the expected fout_ beats, in order
  int fout_index = 0;
  int mismatches = 0;
  int cycle = 0;
  int last_word_cycle = 0;
  int limit_cycles;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (out_valid && out_node >= 3'd3) begin
      if (fout_index >= int'(counts[2])) begin
        $error("extra result word node %0d row %0d pixel %0d og %0d", out_node, out_row, out_pixel, out_og);
        mismatches <= mismatches + 1;
      end else if (fout_beat[fout_index][63:0] != out_data
                   || fout_beat[fout_index][81:79] != out_node
                   || fout_beat[fout_index][78:73] != out_row
                   || fout_beat[fout_index][72:67] != out_pixel
                   || fout_beat[fout_index][66:64] != out_og) begin
        if (mismatches < 10) begin
          $error("word %0d: node %0d row %0d pixel %0d og %0d data %h, expected node %0d row %0d pixel %0d og %0d data %h",
                 fout_index, out_node, out_row, out_pixel, out_og, out_data,
                 fout_beat[fout_index][81:79], fout_beat[fout_index][78:73], fout_beat[fout_index][72:67],
                 fout_beat[fout_index][66:64], fout_beat[fout_index][63:0]);
        end
        mismatches <= mismatches + 1;
      end
      fout_index <= fout_index + 1;
      last_word_cycle <= cycle;
    end
  end

  initial begin
    int start_cycle;
    if (!$value$plusargs("fin_gaps=%d", fin_gap_seed)) begin
      fin_gap_seed = 0;
    end
    if (!$value$plusargs("limit=%d", limit_cycles)) begin
      limit_cycles = 400000;
    end
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);
    start <= 1'b1;
    start_cycle = cycle;
    @(posedge clk);
    start <= 1'b0;
    while (!(sched_done && array_idle && fout_index == int'(counts[2])) && cycle - start_cycle < limit_cycles) begin
      @(posedge clk);
    end
    $display("FIGURE row_sched_layer_cycles %0d", last_word_cycle - start_cycle);
    $display("result words %0d of %0d, mismatches %0d, fin beats %0d of %0d", fout_index, counts[2], mismatches,
             fin_index, counts[1]);
    if (mismatches == 0 && fout_index == int'(counts[2]) && fin_index == int'(counts[1]) && sched_done) begin
      $display("PASSED");
    end else begin
      $display("FAILED");
      $fatal(1, "row_sched layer bench failed");
    end
    $finish;
  end

endmodule
