// BiFPN neck engine, one layer of 64 channels over P3 to P7
module bifpn_neck (
  input  logic        clk_core,
  input  logic        clk_reg,
  input  logic        rst_core_n,
  input  logic        rst_reg_n,

  input  logic [63:0] fin_tdata,
  input  logic        fin_tvalid,
  output logic        fin_tready,
  input  logic        fin_tlast,
  input  logic [15:0] fin_tuser,

  input  logic [63:0] wgt_tdata,
  input  logic        wgt_tvalid,
  output logic        wgt_tready,
  input  logic        wgt_tlast,
  input  logic        wgt_tuser,

  output logic [63:0] fout_tdata,
  output logic        fout_tvalid,
  input  logic        fout_tready,
  output logic        fout_tlast,
  output logic [17:0] fout_tuser,

  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_wr,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        mbist_en,
  output logic        mbist_done,
  output logic        mbist_fail
);

  // Clocks and resets
  logic clk_reg_muxed;
  logic rst_n;
  logic rst_reg_sync_n;

  clock_mux u_clock_mux (
    .clk_a   (clk_reg),
    .clk_b   (clk_core),
    .select  (test_mode),
    .clk_out (clk_reg_muxed)
  );

  reset_sync u_reset_core (
    .clk         (clk_core),
    .rst_async_n (rst_core_n),
    .test_mode   (test_mode),
    .rst_n       (rst_n)
  );

  reset_sync u_reset_reg (
    .clk         (clk_reg_muxed),
    .rst_async_n (rst_reg_n),
    .test_mode   (test_mode),
    .rst_n       (rst_reg_sync_n)
  );

  // Scan ports are stitched after placement
  assign scan_out = 8'd0;

  // Register port and control
  logic        xfer_req;
  logic        xfer_ack;
  logic        xfer_wr;
  logic [7:0]  xfer_addr;
  logic [31:0] xfer_wdata;
  logic        xfer_stale;
  logic [31:0] xfer_rdata;

  logic              start;
  logic              busy;
  logic [7:0][15:0]  scale;
  logic [7:0][4:0]   shift;
  logic              layer_done;
  logic              err_tag;
  logic              err_wgt;
  logic [9:0]        wgt_valid;

  reg_bank u_reg_bank (
    .clk        (clk_reg_muxed),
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

  // Memory test
  logic       mbist_active;
  logic       bist_en;
  logic       bist_men;
  logic       bist_we;
  logic [9:0] bist_addr;
  logic       bist_data;
  logic       bist_cmp;
  logic [23:0] bist_err_macro;
  logic       bist_err_sched;
  logic       bist_err_array;
  logic       bist_err;

  sync_bit u_sync_mbist (
    .clk   (clk_core),
    .rst_n (rst_n),
    .d     (mbist_en),
    .q     (mbist_active)
  );

  mbist_ctrl u_mbist_ctrl (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .mbist_en   (mbist_active),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_cmp   (bist_cmp),
    .bist_err   (bist_err),
    .mbist_done (mbist_done),
    .mbist_fail (mbist_fail)
  );

  assign bist_err = (|bist_err_macro[9:0]) | bist_err_sched | bist_err_array;
  assign bist_err_macro[23:10] = '0;

  // Feature input
  // A START written during the memory test must not open the feature port.
  logic        busy_functional;

  assign busy_functional = busy & ~mbist_active;

  logic        in_valid;
  logic [63:0] in_data;
  logic        in_pop;
  logic        exp_valid;
  logic [2:0]  exp_node;
  logic [5:0]  exp_row;

  fin_rx u_fin_rx (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .fin_tdata  (fin_tdata),
    .fin_tvalid (fin_tvalid),
    .fin_tready (fin_tready),
    .fin_tlast  (fin_tlast),
    .fin_tuser  (fin_tuser),
    .in_valid   (in_valid),
    .in_data    (in_data),
    .in_pop     (in_pop),
    .exp_valid  (exp_valid),
    .exp_node   (exp_node),
    .exp_row    (exp_row),
    .start      (start),
    .busy       (busy_functional),
    .err_tag    (err_tag)
  );

  // Weight load
  logic [9:0]  wgt_mem_we;
  logic [8:0]  wgt_mem_addr;
  logic [63:0] wgt_mem_wdata;

  wgt_load u_wgt_load (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .wgt_tdata    (wgt_tdata),
    .wgt_tvalid   (wgt_tvalid),
    .wgt_tready   (wgt_tready),
    .wgt_tlast    (wgt_tlast),
    .wgt_tuser    (wgt_tuser),
    .busy         (busy),
    .mbist_active (mbist_active),
    .mem_we       (wgt_mem_we),
    .mem_addr     (wgt_mem_addr),
    .mem_wdata    (wgt_mem_wdata),
    .wgt_valid    (wgt_valid),
    .err_wgt      (err_wgt)
  );

  // Weight and parameter SRAMs
  // The layer reads them only while busy and the weight port writes them only while idle.
  logic        pw_en;
  logic [2:0]  pw_node;
  logic [8:0]  pw_addr;
  logic [63:0] pw_rdata;
  logic [7:0][63:0] pw_sram_rdata;
  logic [2:0]  pw_node_q1;
  logic [2:0]  pw_node_q2;

  logic [1:0]       prm_en;
  logic [1:0][8:0]  prm_addr;
  logic [1:0][63:0] prm_rdata;

  for (genvar node = 0; node < 8; node++) begin : g_pw_sram
    logic       sram_en;
    logic       sram_we;
    logic [8:0] sram_addr;

    assign sram_en = busy ? (pw_en & (pw_node == node)) : wgt_mem_we[node];
    assign sram_we = ~busy & wgt_mem_we[node];
    assign sram_addr = busy ? pw_addr : wgt_mem_addr;

    sram_sp_512x64 u_pw_sram (
      .clk       (clk_core),
      .en        (sram_en),
      .we        (sram_we),
      .addr      (sram_addr),
      .wdata     (wgt_mem_wdata),
      .rdata     (pw_sram_rdata[node]),
      .bist_en   (bist_en),
      .bist_men  (bist_men),
      .bist_we   (bist_we),
      .bist_addr (bist_addr),
      .bist_data (bist_data),
      .bist_cmp  (bist_cmp),
      .bist_err  (bist_err_macro[node])
    );
  end

  always_ff @(posedge clk_core) begin
    pw_node_q1 <= pw_node;
    pw_node_q2 <= pw_node_q1;
  end

  assign pw_rdata = pw_sram_rdata[pw_node_q2];

  for (genvar bank = 0; bank < 2; bank++) begin : g_param_sram
    logic       sram_en;
    logic       sram_we;
    logic [8:0] sram_addr;

    assign sram_en = busy ? prm_en[bank] : wgt_mem_we[8 + bank];
    assign sram_we = ~busy & wgt_mem_we[8 + bank];
    assign sram_addr = busy ? prm_addr[bank] : wgt_mem_addr;

    sram_sp_512x64 u_param_sram (
      .clk       (clk_core),
      .en        (sram_en),
      .we        (sram_we),
      .addr      (sram_addr),
      .wdata     (wgt_mem_wdata),
      .rdata     (prm_rdata[bank]),
      .bist_en   (bist_en),
      .bist_men  (bist_men),
      .bist_we   (bist_we),
      .bist_addr (bist_addr),
      .bist_data (bist_data),
      .bist_cmp  (bist_cmp),
      .bist_err  (bist_err_macro[8 + bank])
    );
  end

  // Front end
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

  logic        bias_en;
  logic [9:0]  bias_addr;
  logic [63:0] bias_rdata;

  logic        out_valid;
  logic [63:0] out_data;
  logic [2:0]  out_node;
  logic [5:0]  out_row;
  logic [5:0]  out_pixel;
  logic [2:0]  out_og;
  logic        out_row_last;
  logic        out_issue;
  logic [4:0]  out_issue_words;
  logic        out_room;
  logic        array_idle;
  logic        sched_done;
  logic        fout_empty;

  row_sched u_row_sched (
    .clk           (clk_core),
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
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_cmp      (bist_cmp),
    .bist_err      (bist_err_sched)
  );

  // Pointwise array
  pw_array u_pw_array (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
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
    .bist_en         (bist_en),
    .bist_men        (bist_men),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_cmp        (bist_cmp),
    .bist_err        (bist_err_array)
  );

  // Feature output
  fout_tx u_fout_tx (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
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
    .fout_tdata      (fout_tdata),
    .fout_tvalid     (fout_tvalid),
    .fout_tready     (fout_tready),
    .fout_tlast      (fout_tlast),
    .fout_tuser      (fout_tuser),
    .empty           (fout_empty)
  );

  // End of layer
  // The units report idle a few cycles before a new layer has reached them, so
  // the end is only looked for once the scheduler has left its idle state.
  logic layer_running;
  logic layer_end_seen;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      layer_running <= 1'b0;
      layer_end_seen <= 1'b0;
    end else begin
      layer_end_seen <= 1'b0;
      if (start) begin
        layer_running <= 1'b1;
      end else if (layer_running && sched_done && array_idle && fout_empty) begin
        layer_running <= 1'b0;
        layer_end_seen <= 1'b1;
      end
    end
  end

  assign layer_done = layer_end_seen;

endmodule
