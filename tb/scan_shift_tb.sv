// Scan shift of the stitched bifpn_neck netlist, all eight chains at once
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_LENGTH = 8192;
  localparam real PERIOD = 40.0;

  logic        clk_core = 1'b0;
  logic        clk_reg = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_reg_n = 1'b1;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;
  logic        mbist_en = 1'b0;

  wire         fin_tready;
  wire         wgt_tready;
  wire  [63:0] fout_tdata;
  wire         fout_tvalid;
  wire         fout_tlast;
  wire  [17:0] fout_tuser;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  wire         mbist_done;
  wire         mbist_fail;

  bifpn_neck dut (
    .clk_core    (clk_core),
    .clk_reg     (clk_reg),
    .rst_core_n  (rst_core_n),
    .rst_reg_n   (rst_reg_n),
    .fin_tdata   (64'd0),
    .fin_tvalid  (1'b0),
    .fin_tready  (fin_tready),
    .fin_tlast   (1'b0),
    .fin_tuser   (16'd0),
    .wgt_tdata   (64'd0),
    .wgt_tvalid  (1'b0),
    .wgt_tready  (wgt_tready),
    .wgt_tlast   (1'b0),
    .wgt_tuser   (1'b0),
    .fout_tdata  (fout_tdata),
    .fout_tvalid (fout_tvalid),
    .fout_tready (1'b0),
    .fout_tlast  (fout_tlast),
    .fout_tuser  (fout_tuser),
    .reg_req     (1'b0),
    .reg_ack     (reg_ack),
    .reg_wr      (1'b0),
    .reg_addr    (8'd0),
    .reg_wdata   (32'd0),
    .reg_rdata   (reg_rdata),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .mbist_en    (mbist_en),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail)
  );

  // Flop outputs in chain order, corrected for inverters ahead of each flop, and
  // the AND of the chain's RESET_B pins. The assignments are generated from the
  // chain report.
  wire [MAX_LENGTH:1]  chain_state [CHAINS];
  wire [CHAINS-1:0]    chain_released;
  `include "scan_probes.svh"

  int unsigned length [CHAINS];
  bit          inverted [CHAINS];
  bit          pattern [CHAINS][];
  int unsigned state [CHAINS];
  int unsigned mismatches [CHAINS];
  int unsigned unknowns [CHAINS];
  int unsigned misplaced [CHAINS];
  int unsigned resets [CHAINS];
  int          first_known [CHAINS];
  int unsigned pattern_bits;
  int unsigned longest;
  int unsigned seed;
  int unsigned errors;

  function automatic bit next_bit(int chain);
    // xorshift32, one stream a chain
    state[chain] ^= state[chain] << 13;
    state[chain] ^= state[chain] >> 17;
    state[chain] ^= state[chain] << 5;
    return state[chain][0];
  endfunction

  initial begin
    string key;
    int unsigned value;
    int unsigned cycles;

    // Chain lengths and polarity from the chain report
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      key = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(key, length[chain]) || length[chain] == 0) begin
        $fatal(1, "no +length%0d=N given", chain);
      end
      key = $sformatf("inverted%0d=%%d", chain);
      inverted[chain] = $value$plusargs(key, value) ? value[0] : 1'b0;
      if (length[chain] > MAX_LENGTH) begin
        $fatal(1, "chain %0d is longer than %0d flops", chain, MAX_LENGTH);
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end

    // Long enough that every flop holds a pattern bit once
    if (!$value$plusargs("pattern_bits=%d", pattern_bits)) begin
      pattern_bits = longest + 64;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e37_79b9 * (seed + 1) + 32'h7f4a_7c15 * (chain + 1);
      if (state[chain] == 0) begin
        state[chain] = 1;
      end
      pattern[chain] = new[pattern_bits];
      for (int position = 0; position < pattern_bits; position++) begin
        pattern[chain][position] = next_bit(chain);
      end
      mismatches[chain] = 0;
      unknowns[chain] = 0;
      misplaced[chain] = 0;
      resets[chain] = 0;
      first_known[chain] = -1;
    end

    // Shift: scan_in changes after the falling edge, scan_out is strobed
    // ahead of the rising edge, so the strobe of cycle n sees n shifts.
    cycles = longest + pattern_bits;
    #(PERIOD);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = cycle < pattern_bits ? pattern[chain][cycle] : 1'b0;
      end
      #(PERIOD / 4);

      // Once the pattern is in, flop n of a chain holds the bit shifted in n cycles ago
      if (cycle == pattern_bits) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          for (int position = 1; position <= length[chain] && position <= pattern_bits; position++) begin
            if (chain_state[chain][position] !== pattern[chain][pattern_bits - position]) begin
              misplaced[chain]++;
              if (misplaced[chain] <= 4) begin
                $error("flop %0d of chain %0d holds %b, pattern bit %0d is %b", position, chain,
                       chain_state[chain][position], pattern_bits - position,
                       pattern[chain][pattern_bits - position]);
              end
            end
          end
        end
      end

      for (int chain = 0; chain < CHAINS; chain++) begin
        if (chain_released[chain] !== 1'b1) begin
          resets[chain]++;
          if (resets[chain] <= 4) begin
            $error("a reset pin of chain %0d is %b at shift %0d", chain, chain_released[chain], cycle);
          end
        end
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain])) begin
          first_known[chain] = cycle;
        end
        if (cycle >= length[chain] && cycle - length[chain] < pattern_bits) begin
          if ($isunknown(scan_out[chain])) begin
            unknowns[chain]++;
            if (unknowns[chain] <= 4) begin
              $error("scan_out[%0d] unknown at shift %0d", chain, cycle);
            end
          end else if (scan_out[chain] !== (pattern[chain][cycle - length[chain]] ^ inverted[chain])) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 4) begin
              $error("scan_out[%0d] is %b at shift %0d, pattern bit %0d is %b", chain, scan_out[chain],
                     cycle, cycle - length[chain], pattern[chain][cycle - length[chain]] ^ inverted[chain]);
            end
          end
        end
      end
      #(PERIOD / 4);
      clk_core = 1'b1;
      clk_reg = 1'b1;
      #(PERIOD / 2);
      clk_core = 1'b0;
      clk_reg = 1'b0;
    end

    errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d: length %0d, %0d bits compared, %0d wrong, %0d unknown, first known bit at shift %0d, %0d flops off the pattern, %0d shifts in reset",
               chain, length[chain], pattern_bits, mismatches[chain], unknowns[chain], first_known[chain],
               misplaced[chain], resets[chain]);
      errors += mismatches[chain] + unknowns[chain] + misplaced[chain] + resets[chain];
    end
    $display("SCAN %0d shift cycles of %0.0f ns, seed %0d, ended at %0t", cycles, PERIOD, seed, $time);
    if (errors != 0) begin
      $error("SCAN FAIL: %0d faults", errors);
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
