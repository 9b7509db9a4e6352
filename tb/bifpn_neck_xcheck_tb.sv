// Four-state check: no control output is unknown once reset has acted
`timescale 1ns/1ps

module bifpn_neck_xcheck_tb;

  localparam real CORE_PERIOD_NS = 7.692;
  localparam real REG_PERIOD_NS  = 20.0;
  localparam real RESET_NS       = 100.0;
  localparam int  IDLE_CYCLES    = 200;

  logic        clk_core = 1'b0;
  logic        clk_reg = 1'b0;
  logic        rst_core_n = 1'bx;
  logic        rst_reg_n = 1'bx;
  logic        fin_tready;
  logic        wgt_tready;
  logic [63:0] fout_tdata;
  logic        fout_tvalid;
  logic        fout_tlast;
  logic [17:0] fout_tuser;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [7:0]  scan_out;
  logic        mbist_done;
  logic        mbist_fail;

  bifpn_neck dut (
    .clk_core    (clk_core),
    .clk_reg     (clk_reg),
    .rst_core_n  (rst_core_n),
    .rst_reg_n   (rst_reg_n),
    .fin_tdata   (64'h0),
    .fin_tvalid  (1'b0),
    .fin_tready  (fin_tready),
    .fin_tlast   (1'b0),
    .fin_tuser   (16'h0),
    .wgt_tdata   (64'h0),
    .wgt_tvalid  (1'b0),
    .wgt_tready  (wgt_tready),
    .wgt_tlast   (1'b0),
    .wgt_tuser   (1'b0),
    .fout_tdata  (fout_tdata),
    .fout_tvalid (fout_tvalid),
    .fout_tready (1'b1),
    .fout_tlast  (fout_tlast),
    .fout_tuser  (fout_tuser),
    .reg_req     (1'b0),
    .reg_ack     (reg_ack),
    .reg_wr      (1'b0),
    .reg_addr    (8'h0),
    .reg_wdata   (32'h0),
    .reg_rdata   (reg_rdata),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (8'h0),
    .scan_out    (scan_out),
    .mbist_en    (1'b0),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail)
  );

  initial
    forever #(CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;

  initial begin
    #1.001;
    forever #(REG_PERIOD_NS / 2.0) clk_reg = ~clk_reg;
  end

  // Control outputs, without the data buses and the scan outputs
  wire [25:0] control = {fin_tready, wgt_tready, fout_tvalid, fout_tlast, fout_tuser, reg_ack, mbist_done,
                         mbist_fail};

  int unknown_count = 0;

  task automatic check_control(input string when);
    if ($isunknown(control)) begin
      unknown_count++;
      if (unknown_count <= 10)
        $display("XCHECK unknown %s at %0.3f ns: fin_tready %b wgt_tready %b fout_tvalid %b fout_tlast %b fout_tuser %b reg_ack %b mbist_done %b mbist_fail %b",
                 when, $realtime, fin_tready, wgt_tready, fout_tvalid, fout_tlast, fout_tuser, reg_ack,
                 mbist_done, mbist_fail);
    end
  endtask

  initial begin
    // Both resets fall from unknown and are held for their minimum length
    #0.5;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    #(RESET_NS);
    check_control("at the end of reset");
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;

    repeat (IDLE_CYCLES) begin
      @(negedge clk_core);
      check_control("after reset");
    end

    if (unknown_count != 0) begin
      $display("XCHECK FAIL: %0d samples with unknown control outputs", unknown_count);
      $error("unknown control outputs");
    end else
      $display("XCHECK PASS");
    $finish;
  end

endmodule
