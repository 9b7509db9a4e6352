// Self-checking top-level testbench of bifpn_neck
`timescale 1ns/1ps

module bifpn_neck_tb;

  // Register map
  localparam logic [7:0]  ADDR_CTRL   = 8'h00;
  localparam logic [7:0]  ADDR_STATUS = 8'h01;
  localparam logic [7:0]  ADDR_ID     = 8'h02;
  localparam logic [7:0]  ADDR_LAYERS = 8'h03;
  localparam logic [7:0]  ADDR_SCALE  = 8'h10;
  localparam logic [31:0] ID_VALUE    = 32'h4246_504E;

  // STATUS bits
  localparam int BUSY        = 0;
  localparam int DONE        = 1;
  localparam int CFG_LOST    = 2;
  localparam int ERR_TAG     = 3;
  localparam int ERR_REFUSED = 4;
  localparam int ERR_START   = 5;
  localparam int ERR_WGT     = 6;
  localparam logic [31:0] STATUS_W1C    = 32'h0000_007E;
  localparam logic [31:0] STATUS_ERRORS = 32'h0000_0078;
  localparam logic [31:0] WGT_VALID_ALL = 32'h03FF_0000;
  localparam logic [31:0] SCALE_MASK    = 32'h001F_FFFF;

  // Case file sizes
  localparam int WGT_BEATS_MAX  = 8192;
  localparam int FIN_BEATS_MAX  = 65536;
  localparam int FOUT_BEATS_MAX = 65536;

  localparam real REG_PERIOD_NS = 20.0;
  localparam real RESET_NS      = 100.0;
  localparam int  REG_TIMEOUT   = 400;
  localparam int  LAYER_LIMIT   = 230000;
  localparam int  RACE_BEATS    = 512;

  // Output checker modes
  localparam int FOUT_NONE   = 0;
  localparam int FOUT_CHECK  = 1;
  localparam int FOUT_IGNORE = 2;

  // Ports
  logic        clk_core = 1'b0;
  logic        clk_reg = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_reg_n = 1'b1;
  logic [63:0] fin_tdata = '0;
  logic        fin_tvalid = 1'b0;
  logic        fin_tready;
  logic        fin_tlast = 1'b0;
  logic [15:0] fin_tuser = '0;
  logic [63:0] wgt_tdata = '0;
  logic        wgt_tvalid = 1'b0;
  logic        wgt_tready;
  logic        wgt_tlast = 1'b0;
  logic        wgt_tuser = 1'b0;
  logic [63:0] fout_tdata;
  logic        fout_tvalid;
  logic        fout_tready = 1'b0;
  logic        fout_tlast;
  logic [17:0] fout_tuser;
  logic        reg_req = 1'b0;
  logic        reg_ack;
  logic        reg_wr = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        mbist_en = 1'b0;
  logic        mbist_done;
  logic        mbist_fail;

  bifpn_neck dut (
    .clk_core    (clk_core),
    .clk_reg     (clk_reg),
    .rst_core_n  (rst_core_n),
    .rst_reg_n   (rst_reg_n),
    .fin_tdata   (fin_tdata),
    .fin_tvalid  (fin_tvalid),
    .fin_tready  (fin_tready),
    .fin_tlast   (fin_tlast),
    .fin_tuser   (fin_tuser),
    .wgt_tdata   (wgt_tdata),
    .wgt_tvalid  (wgt_tvalid),
    .wgt_tready  (wgt_tready),
    .wgt_tlast   (wgt_tlast),
    .wgt_tuser   (wgt_tuser),
    .fout_tdata  (fout_tdata),
    .fout_tvalid (fout_tvalid),
    .fout_tready (fout_tready),
    .fout_tlast  (fout_tlast),
    .fout_tuser  (fout_tuser),
    .reg_req     (reg_req),
    .reg_ack     (reg_ack),
    .reg_wr      (reg_wr),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .mbist_en    (mbist_en),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail)
  );

  // Run options
  string       test_name = "workload";
  string       case_override = "";
  int unsigned seed = 1;
  real         core_period_ns = 7.692;
  int          short_beats = 1536;

  // Result bookkeeping
  int      error_count = 0;
  bit      bench_done = 1'b0;
  longint  cycle = 0;
  longint  watchdog_cycles = 400000;

  function automatic void report_error(input string message);
    if (bench_done)
      return;
    error_count++;
    if (error_count <= 30)
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void note(input string message);
    if (!bench_done)
      $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  task automatic finish_bench();
    if (bench_done)
      return;
    note($sformatf("%0d core cycles", cycle));
    if (error_count == 0) begin
      bench_done = 1'b1;
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
      bench_done = 1'b1;
      $error("bench failed");
    end
    $finish;
  endtask

  // Random numbers
  // Each driver has its own xorshift state so that one driver's draws do
  // not shift another's when a test changes.
  int unsigned rng_main = 32'h1234_5678;
  int unsigned rng_fin  = 32'h2345_6789;
  int unsigned rng_wgt  = 32'h3456_789A;
  int unsigned rng_fout = 32'h4567_89AB;

  function automatic int unsigned xorshift(input int unsigned state);
    int unsigned x;
    x = state;
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    return x;
  endfunction

  function automatic int unsigned random_below(input int unsigned limit);
    rng_main = xorshift(rng_main);
    return (limit == 0) ? 0 : rng_main % limit;
  endfunction

  function automatic logic [31:0] random_word();
    rng_main = xorshift(rng_main);
    return rng_main;
  endfunction

  function automatic logic [63:0] random_double_word();
    logic [63:0] value;
    value[31:0] = random_word();
    value[63:32] = random_word();
    return value;
  endfunction

  // Clocks
  initial begin
    forever begin
      #(core_period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  // Core edges fall on even picoseconds and register edges on 1 modulo 4, and
  // the bench moves a reset only on 3 modulo 4, so no two of them share an
  // instant and no bench process races another.
  real reg_offset_ns = 1.001;

  // clk_reg stops in test mode, where the register side runs on clk_core
  bit clk_reg_running = 1'b1;

  initial begin
    #(reg_offset_ns);
    forever begin
      if (clk_reg_running || clk_reg)
        clk_reg = ~clk_reg;
      #(REG_PERIOD_NS / 2.0);
    end
  end

  always @(posedge clk_core)
    cycle <= cycle + 1;

  always @(posedge clk_core) begin
    if (cycle > watchdog_cycles) begin
      report_error($sformatf("watchdog: %0d core cycles in test %s (input %0d taken, %0d queued; weights %0d queued; output %0d of %0d, mode %0d)",
                             cycle, test_name, fin_accepted, fin_queue.size(), wgt_queue.size(), fout_index,
                             fout_limit, fout_mode));
      finish_bench();
    end
  end

  // Case data
  logic [67:0] wgt_mem  [WGT_BEATS_MAX];
  logic [83:0] fin_mem  [FIN_BEATS_MAX];
  logic [83:0] fout_mem [FOUT_BEATS_MAX];
  logic [31:0] scale_mem [8];
  logic [31:0] count_mem [3];
  int          wgt_count = 0;
  int          fin_count = 0;
  int          fout_count = 0;
  string       case_name = "";
  int          block_start [10];
  int          block_words [10];

  task automatic load_case(input string name);
    string directory;
    int    first_beats;
    directory = {"tests/cases/", name, "/"};
    case_name = name;
    foreach (count_mem[i])
      count_mem[i] = '0;
    $readmemh({directory, "counts.hex"}, count_mem);
    $readmemh({directory, "scale.hex"}, scale_mem);
    $readmemh({directory, "wgt.hex"}, wgt_mem);
    $readmemh({directory, "fin.hex"}, fin_mem);
    $readmemh({directory, "fout.hex"}, fout_mem);
    wgt_count = count_mem[0];
    fin_count = count_mem[1];
    fout_count = count_mem[2];
    if (wgt_count == 0 || fin_count == 0 || fout_count == 0
        || wgt_count > WGT_BEATS_MAX || fin_count > FIN_BEATS_MAX || fout_count > FOUT_BEATS_MAX) begin
      report_error($sformatf("case %s: bad beat counts %0d %0d %0d", name, wgt_count, fin_count, fout_count));
      finish_bench();
    end

    // Sanity of the case files
    first_beats = 0;
    for (int i = 0; i < fin_count; i++) begin
      if ($isunknown(fin_mem[i]))
        report_error($sformatf("case %s: fin beat %0d unreadable", name, i));
      if (fin_mem[i][73])
        first_beats++;
    end
    if (first_beats != 1 || !fin_mem[0][73])
      report_error($sformatf("case %s: %0d first-beat flags, or not on beat 0", name, first_beats));
    for (int i = 0; i < fout_count; i++) begin
      if ($isunknown(fout_mem[i]) || fout_mem[i][81:79] < 3)
        report_error($sformatf("case %s: fout beat %0d unreadable or of node %0d", name, i, fout_mem[i][81:79]));
    end

    // Weight block of each memory
    foreach (block_start[m]) begin
      block_start[m] = -1;
      block_words[m] = 0;
    end
    for (int i = 0; i < wgt_count; i++) begin
      if ($isunknown(wgt_mem[i]))
        report_error($sformatf("case %s: weight beat %0d unreadable", name, i));
      else if (wgt_mem[i][64] && wgt_mem[i][3:0] <= 9 && block_start[wgt_mem[i][3:0]] < 0) begin
        block_start[wgt_mem[i][3:0]] = i;
        block_words[wgt_mem[i][3:0]] = int'(wgt_mem[i][40:32]) + 1;
      end
    end
    foreach (block_start[m])
      if (block_start[m] < 0 || block_words[m] != 512 || wgt_mem[block_start[m]][24:16] != 0)
        report_error($sformatf("case %s: memory %0d is not one block of 512 words", name, m));
    note($sformatf("case %s: %0d weight, %0d input and %0d output beats", name, wgt_count, fin_count, fout_count));
  endtask

  // Register host
  // One transfer at a time: the lock is taken and released without a timing
  // control in between, so two bench threads never drive the port together.
  bit reg_lock = 1'b0;
  bit reg_random_gaps = 1'b1;
  real reg_raise_delay_ns = 0.0;

  task automatic reg_transfer(input logic write, input logic [7:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit acked, output realtime ack_time);
    int waited;
    acked = 1'b0;
    read_data = '0;
    ack_time = 0.0;
    while (reg_lock)
      @(posedge clk_reg);
    reg_lock = 1'b1;

    @(posedge clk_reg);
    while (!rst_reg_n)
      @(posedge clk_reg);
    if (reg_random_gaps)
      repeat (random_below(3))
        @(posedge clk_reg);
    if (reg_raise_delay_ns > 0.0)
      #(reg_raise_delay_ns);
    reg_wr <= write;
    reg_addr <= address;
    reg_wdata <= data;
    reg_req <= 1'b1;

    waited = 0;
    forever begin
      @(posedge clk_reg);
      if (!rst_reg_n) begin
        reg_req <= 1'b0;
        reg_lock = 1'b0;
        return;
      end
      if (reg_ack === 1'b1) begin
        read_data = reg_rdata;
        acked = 1'b1;
        ack_time = $realtime;
        break;
      end
      waited++;
      if (waited > REG_TIMEOUT) begin
        report_error($sformatf("register %s of 0x%02h not acknowledged", write ? "write" : "read", address));
        reg_req <= 1'b0;
        reg_lock = 1'b0;
        return;
      end
    end
    if (!write && $isunknown(read_data))
      report_error($sformatf("read of 0x%02h returned unknown bits %h", address, read_data));
    reg_req <= 1'b0;

    waited = 0;
    forever begin
      @(posedge clk_reg);
      if (!rst_reg_n)
        break;
      if (reg_ack !== 1'b1)
        break;
      if (!write && reg_rdata !== read_data)
        report_error($sformatf("reg_rdata of 0x%02h changed while reg_ack was high", address));
      waited++;
      if (waited > REG_TIMEOUT) begin
        report_error("reg_ack stays high after reg_req fell");
        break;
      end
    end

    // Scramble the idle bus so that nothing is taken from it without reg_req
    reg_wr <= random_below(2);
    reg_addr <= random_word();
    reg_wdata <= random_word();
    reg_lock = 1'b0;
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit acked;
    realtime ack_time;
    reg_transfer(1'b1, address, data, unused, acked, ack_time);
    if (!acked)
      report_error($sformatf("write of 0x%02h not completed", address));
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    bit acked;
    realtime ack_time;
    reg_transfer(1'b0, address, '0, data, acked, ack_time);
    if (!acked)
      report_error($sformatf("read of 0x%02h not completed", address));
  endtask

  task automatic check_reg(input logic [7:0] address, input logic [31:0] expected, input logic [31:0] mask,
                           input string what);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask))
      report_error($sformatf("%s: register 0x%02h reads %h, expected %h (mask %h)", what, address, value,
                             expected, mask));
  endtask

  task automatic read_status(output logic [31:0] value);
    reg_read(ADDR_STATUS, value);
  endtask

  task automatic clear_status();
    reg_write(ADDR_STATUS, STATUS_W1C);
  endtask

  // Wait until STATUS shows the given bits under mask, or fail after a number of reads
  task automatic wait_status(input logic [31:0] expected, input logic [31:0] mask, input int reads,
                             input string what, output logic [31:0] value);
    for (int i = 0; i < reads; i++) begin
      read_status(value);
      if ((value & mask) === (expected & mask))
        return;
      repeat (20)
        @(posedge clk_core);
    end
    report_error($sformatf("%s: STATUS reads %h, expected %h under mask %h", what, value, expected, mask));
  endtask

  // Weight stream driver and load model
  logic [67:0] wgt_queue [$];
  int          wgt_gap_percent = 0;
  longint      wgt_accepted = 0;
  bit          layer_running = 1'b0;

  bit [9:0]    model_wgt_valid = '0;
  bit          model_in_block = 1'b0;
  int          model_memory = 0;
  int          model_address = 0;
  int          model_words = 0;
  int          model_written = 0;
  int          model_wgt_errors = 0;

  function automatic void model_weight_beat(input logic [67:0] beat);
    int memory;
    int address;
    int words;
    if (beat[64]) begin
      memory = int'(beat[3:0]);
      address = int'(beat[24:16]);
      words = int'(beat[40:32]) + 1;
      model_in_block = 1'b0;
      if (memory > 9 || address + words > 512)
        model_wgt_errors++;
      else begin
        model_wgt_valid[memory] = 1'b0;
        model_in_block = 1'b1;
        model_memory = memory;
        model_address = address;
        model_words = words;
        model_written = 0;
      end
    end else if (!model_in_block)
      model_wgt_errors++;
    else begin
      model_written++;
      if (model_written == model_words) begin
        model_in_block = 1'b0;
        if (model_address == 0 && model_words == 512)
          model_wgt_valid[model_memory] = 1'b1;
      end
    end
  endfunction

  always @(posedge clk_core) begin
    if (wgt_tvalid && wgt_tready === 1'b1) begin
      if (layer_running)
        report_error("weight beat accepted while a layer runs");
      model_weight_beat({wgt_tuser, wgt_tdata});
      wgt_accepted++;
      void'(wgt_queue.pop_front());
    end
    if (!(wgt_tvalid && wgt_tready !== 1'b1)) begin
      rng_wgt = xorshift(rng_wgt);
      if (wgt_queue.size() > 0 && (rng_wgt % 100) >= wgt_gap_percent) begin
        wgt_tvalid <= 1'b1;
        wgt_tuser <= wgt_queue[0][64];
        wgt_tdata <= wgt_queue[0][63:0];
        wgt_tlast <= (wgt_queue.size() > 1) ? wgt_queue[1][64] : 1'b1;
      end else begin
        wgt_tvalid <= 1'b0;
        wgt_tuser <= rng_wgt[7];
        wgt_tdata <= {rng_wgt, ~rng_wgt};
        wgt_tlast <= rng_wgt[9];
      end
    end
  end

  function automatic logic [67:0] weight_header(input int memory, input int address, input int words);
    logic [67:0] beat;
    beat = '0;
    beat[64] = 1'b1;
    beat[3:0] = memory[3:0];
    beat[24:16] = address[8:0];
    beat[40:32] = 9'(words - 1);
    return beat;
  endfunction

  function automatic logic [67:0] weight_data(input logic [63:0] data);
    return {4'b0000, data};
  endfunction

  task automatic wait_weights_sent();
    while (wgt_queue.size() != 0)
      @(posedge clk_core);
    repeat (8)
      @(posedge clk_core);
  endtask

  task automatic push_case_weights(input int first, input int last);
    for (int i = first; i <= last; i++)
      wgt_queue.push_back(wgt_mem[i]);
  endtask

  task automatic check_weight_status(input string what);
    logic [31:0] value;
    read_status(value);
    if (value[25:16] !== model_wgt_valid)
      report_error($sformatf("%s: WGT_VALID %b, expected %b", what, value[25:16], model_wgt_valid));
    if (value[ERR_WGT] !== (model_wgt_errors != 0))
      report_error($sformatf("%s: ERR_WGT %b, expected %0d errors", what, value[ERR_WGT], model_wgt_errors));
  endtask

  task automatic clear_weight_errors();
    reg_write(ADDR_STATUS, 32'(1) << ERR_WGT);
    model_wgt_errors = 0;
  endtask

  // Feature input driver
  // A beat in the queue is {tlast, tuser, tdata} in bits 80:0, as in fin.hex.
  logic [83:0] fin_queue [$];
  int          fin_gap_percent = 0;
  int          fin_queued_ahead = 0;
  longint      fin_accepted = 0;
  longint      layer_first_cycle = -1;
  realtime     last_fin_time = 0.0;

  always @(posedge clk_core) begin
    if (fin_tvalid && fin_tready === 1'b1) begin
      fin_accepted++;
      last_fin_time = $realtime;
      void'(fin_queue.pop_front());
    end
    if (!(fin_tvalid && fin_tready !== 1'b1)) begin
      rng_fin = xorshift(rng_fin);
      if (fin_queue.size() > 0 && (rng_fin % 100) >= fin_gap_percent) begin
        fin_tvalid <= 1'b1;
        fin_tlast <= fin_queue[0][80];
        fin_tuser <= fin_queue[0][79:64];
        fin_tdata <= fin_queue[0][63:0];
      end else begin
        fin_tvalid <= 1'b0;
        fin_tlast <= rng_fin[3];
        fin_tuser <= rng_fin[31:16];
        fin_tdata <= {~rng_fin, rng_fin};
      end
    end
  end

  task automatic push_case_input(input int first, input int last);
    for (int i = first; i <= last; i++)
      fin_queue.push_back(fin_mem[i]);
  endtask

  // Beats without the first-beat flag, which the block must drop before a layer
  task automatic push_junk_input(input int beats);
    logic [83:0] beat;
    for (int i = 0; i < beats; i++) begin
      beat = {20'(random_word()), random_double_word()};
      beat[83:81] = '0;
      beat[73] = 1'b0;
      beat[79:74] = '0;
      fin_queue.push_back(beat);
    end
  endtask

  // Next layer's input queued right behind this one's, as a DMA that runs
  // ahead would send it. Its beats wait on the port until the next START.
  logic [83:0] next_fin_mem [FIN_BEATS_MAX];
  logic [31:0] next_count_mem [3];

  task automatic queue_next_input(input string name);
    foreach (next_count_mem[i])
      next_count_mem[i] = '0;
    $readmemh({"tests/cases/", name, "/counts.hex"}, next_count_mem);
    $readmemh({"tests/cases/", name, "/fin.hex"}, next_fin_mem);
    if (next_count_mem[1] == 0 || next_count_mem[1] > FIN_BEATS_MAX || !next_fin_mem[0][73]) begin
      report_error($sformatf("case %s: no input to queue behind the layer", name));
      return;
    end
    for (int i = 0; i < int'(next_count_mem[1]); i++)
      fin_queue.push_back(next_fin_mem[i]);
    fin_queued_ahead = int'(next_count_mem[1]);
  endtask

  // Keep only the beat on the port and the next ones, as a DMA cut short would.
  // Called on a falling edge, where the driver does not run.
  task automatic trim_input(input int keep);
    while (fin_queue.size() > keep)
      void'(fin_queue.pop_back());
  endtask

  // Feature output checker
  int      fout_mode = FOUT_NONE;
  int      fout_index = 0;
  int      fout_limit = 0;
  bit      fout_short = 1'b0;
  longint  fout_accepted = 0;
  longint  layer_last_cycle = -1;
  realtime layer_end_time = -1.0;
  realtime peak_from_time = -1.0;
  realtime peak_to_time = -1.0;
  realtime last_fout_time = 0.0;
  int      fout_ready_percent = 100;
  bit      fout_hold = 1'b0;
  int      fout_burst_permille = 0;
  int      fout_burst_left = 0;

  function automatic string describe_output(input logic [83:0] beat);
    return $sformatf("node %0d row %0d pixel %0d og %0d tlast %b data %h", beat[81:79], beat[78:73],
                     beat[72:67], beat[66:64], beat[82], beat[63:0]);
  endfunction

  always @(posedge clk_core) begin
    logic [83:0] beat;
    logic [83:0] expected;
    if (rst_core_n && fout_tvalid === 1'b1 && fout_tready) begin
      beat = {1'b0, fout_tlast, fout_tuser, fout_tdata};
      fout_accepted++;
      last_fout_time = $realtime;
      case (fout_mode)
        FOUT_CHECK: begin
          if (fout_index >= fout_limit)
            report_error($sformatf("output beat beyond the %0d of the layer: %s", fout_limit, describe_output(beat)));
          else begin
            expected = fout_mem[fout_index];
            if (beat !== expected)
              report_error($sformatf("output beat %0d: got %s, expected %s", fout_index, describe_output(beat),
                                     describe_output(expected)));
            if (expected[81:79] == 3 && expected[78:73] == 16 && peak_from_time < 0.0)
              peak_from_time = $realtime;
            if (expected[81:79] == 3 && expected[78:73] == 47 && expected[82])
              peak_to_time = $realtime;
            if (fout_index == 0)
              note($sformatf("first output beat %0d cycles after the first input beat", cycle - layer_first_cycle));
            fout_index++;
            layer_last_cycle = cycle;
            if (fout_index == fout_limit && fout_short)
              fout_mode = FOUT_IGNORE;
            else if (fout_index == fout_limit) begin
              layer_running = 1'b0;
              layer_end_time = $realtime;
            end
          end
        end
        FOUT_IGNORE: ;
        default:
          report_error($sformatf("output beat while none is expected: %s", describe_output(beat)));
      endcase
    end
  end

  always @(posedge clk_core) begin
    rng_fout = xorshift(rng_fout);
    if (fout_hold)
      fout_tready <= 1'b0;
    else if (fout_burst_left > 0) begin
      fout_burst_left--;
      fout_tready <= 1'b0;
    end else if ((rng_fout % 1000) < fout_burst_permille) begin
      fout_burst_left = 20 + int'(rng_fout[27:20]);
      fout_tready <= 1'b0;
    end else
      fout_tready <= ((rng_fout >> 10) % 100) < fout_ready_percent;
  end

  task automatic arm_output_check(input int beats, input bit short);
    fout_index = 0;
    fout_limit = beats;
    fout_short = short;
    fout_mode = FOUT_CHECK;
    layer_end_time = -1.0;
    peak_from_time = -1.0;
    peak_to_time = -1.0;
  endtask

  // Reset helpers
  task automatic align_reset_instant();
    longint picoseconds;
    picoseconds = longint'($realtime * 1000.0);
    #(real'((3 - picoseconds % 4 + 4) % 4) * 0.001);
  endtask

  task automatic note_core_reset();
    layer_running = 1'b0;
    fout_mode = FOUT_NONE;
    model_wgt_valid = '0;
    model_in_block = 1'b0;
    model_wgt_errors = 0;
  endtask

  task automatic pulse_core_reset(input real length_ns);
    align_reset_instant();
    rst_core_n = 1'b0;
    note_core_reset();
    #(length_ns);
    rst_core_n = 1'b1;
  endtask

  task automatic pulse_reg_reset(input real length_ns);
    align_reset_instant();
    rst_reg_n = 1'b0;
    #(length_ns);
    rst_reg_n = 1'b1;
  endtask

  // Protocol monitors
  // A port must not show tready while the logic behind it is in reset, which
  // lasts up to two core edges after rst_core_n rises (the synchronizer).
  // mbist_en is static and passes a two-stage synchronizer, so tready may
  // take three edges to fall after it rises.
  bit  core_reset_seen = 1'b0;
  int  core_edges_out_of_reset = 0;
  int  mbist_edges = 0;

  always @(negedge rst_core_n) begin
    core_reset_seen = 1'b1;
    #0.001;
    if (judge_reset && (fin_tready === 1'b1 || wgt_tready === 1'b1))
      report_error("tready high just after rst_core_n fell");
  end

  always @(posedge clk_core) begin
    if (!rst_core_n || core_reset_seen)
      core_edges_out_of_reset = 0;
    else if (core_edges_out_of_reset < 1000)
      core_edges_out_of_reset++;
    core_reset_seen = 1'b0;
    mbist_edges = mbist_en ? ((mbist_edges < 1000) ? mbist_edges + 1 : mbist_edges) : 0;

    if (!judge_reset)
      ;
    else if (core_edges_out_of_reset <= (test_mode ? 0 : 2)) begin
      if (fin_tready !== 1'b0 || wgt_tready !== 1'b0)
        report_error($sformatf("tready %b/%b (fin/wgt) during core reset, edge %0d after release",
                               fin_tready, wgt_tready, core_edges_out_of_reset));
      if (fout_tvalid !== 1'b0)
        report_error("fout_tvalid high during core reset");
    end else begin
      if ($isunknown({fin_tready, wgt_tready, fout_tvalid}))
        report_error($sformatf("unknown handshake output: fin_tready %b wgt_tready %b fout_tvalid %b",
                               fin_tready, wgt_tready, fout_tvalid));
      if (fout_tvalid === 1'b1 && $isunknown({fout_tlast, fout_tuser, fout_tdata}))
        report_error("unknown bits on a valid output beat");
      if (mbist_edges > 3 && (fin_tready !== 1'b0 || wgt_tready !== 1'b0))
        report_error("tready high during the memory test");
      if (layer_running && wgt_tready !== 1'b0)
        report_error("wgt_tready high while a layer runs");
    end
  end

  // fout_ holds a beat that is not taken, unchanged, until it is taken
  bit          fout_pending = 1'b0;
  logic [82:0] fout_pending_beat;

  always @(posedge clk_core) begin
    if (!rst_core_n || core_edges_out_of_reset == 0)
      fout_pending = 1'b0;
    else begin
      if (fout_pending) begin
        if (fout_tvalid !== 1'b1)
          report_error("fout_tvalid fell before the beat was taken");
        else if ({fout_tlast, fout_tuser, fout_tdata} !== fout_pending_beat)
          report_error("fout_ beat changed before it was taken");
      end
      fout_pending = (fout_tvalid === 1'b1) && !fout_tready;
      fout_pending_beat = {fout_tlast, fout_tuser, fout_tdata};
    end
  end

  // Input beats of a layer
  // No fin_ beat may be taken while no layer runs, which includes the time from
  // the layer's last input beat to the next START. A beat counts as used when
  // its node and row are those of the next case beat, as the block's own tag
  // check decides. The window closes as the bench sends an accepted START.
  localparam int FIN_IDLE  = 0;
  localparam int FIN_FIRST = 1;
  localparam int FIN_LAYER = 2;

  int fin_state = FIN_IDLE;
  int fin_used = 0;
  bit fin_drained = 1'b0;

  task automatic note_start();
    fin_state = FIN_FIRST;
    fin_used = 0;
    fin_drained = 1'b0;
  endtask

  always @(negedge rst_core_n) begin
    fin_state = FIN_IDLE;
    fin_drained = 1'b0;
  end

  always @(posedge clk_core) begin
    if (rst_core_n && fin_tvalid && fin_tready === 1'b1) begin
      case (fin_state)
        FIN_FIRST:
          if (fin_tuser[9]) begin
            fin_state = FIN_LAYER;
            fin_used = 1;
            layer_first_cycle = cycle;
          end
        FIN_LAYER:
          if (fin_tuser[8:0] == fin_mem[fin_used][72:64])
            fin_used++;
        default:
          report_error($sformatf("fin_ beat taken %s: node %0d row %0d first %b", fin_drained
                                 ? "after the layer's last input beat, before the next START" : "while no layer runs",
                                 fin_tuser[8:6], fin_tuser[5:0], fin_tuser[9]));
      endcase
      if (fin_state == FIN_LAYER && fin_used == fin_count) begin
        fin_state = FIN_IDLE;
        fin_drained = 1'b1;
      end
    end
  end

  // Four-phase rules on the register port
  bit reg_reset_seen = 1'b0;
  bit core_low_now = 1'b0;
  bit reg_ack_last = 1'b0;
  bit reg_req_last = 1'b0;
  bit ack_given = 1'b0;
  int reg_quiet_edges = 0;

  always @(negedge rst_reg_n) begin
    reg_reset_seen = 1'b1;
    #0.001;
    if (judge_reset && reg_ack !== 1'b0)
      report_error("reg_ack not low just after rst_reg_n fell");
  end

  always @(negedge rst_core_n)
    core_low_now = 1'b1;

  always @(posedge clk_reg) begin
    bit core_low_interval;
    core_low_interval = core_low_now || !rst_core_n;
    if (!rst_reg_n || reg_reset_seen) begin
      if (judge_reset && !rst_reg_n && reg_ack !== 1'b0)
        report_error("reg_ack high during register reset");
      reg_quiet_edges = 0;
      ack_given = 1'b0;
    end else begin
      if ($isunknown(reg_ack))
        report_error("reg_ack unknown");
      if (core_low_interval)
        reg_quiet_edges = 0;
      else if (reg_quiet_edges < 1000)
        reg_quiet_edges++;
      if (reg_ack === 1'b1 && !reg_ack_last) begin
        if (!reg_req_last)
          report_error("reg_ack rose without reg_req");
        if (ack_given)
          report_error("reg_ack rose twice for one request");
        ack_given = 1'b1;
      end
      if (reg_ack === 1'b0 && reg_ack_last && reg_req_last && reg_quiet_edges > 2)
        report_error("reg_ack fell while reg_req was high");
      if (!reg_req)
        ack_given = 1'b0;
    end
    reg_reset_seen = 1'b0;
    core_low_now = 1'b0;
    reg_ack_last = (reg_ack === 1'b1);
    reg_req_last = reg_req;
  end

  // Acknowledge as a core reset begins
  // reg_bank samples rst_core_n through two flops, so an acknowledge that
  // arrived before it takes the flag can still raise reg_ack at the first,
  // second or third clk_reg edge after rst_core_n falls. Later edges in the
  // reset are checked here, and the edges after the release below.
  int reg_edges_after_fall = 1000;

  always @(negedge rst_core_n)
    reg_edges_after_fall = 0;

  always @(posedge clk_reg)
    if (reg_edges_after_fall < 1000)
      reg_edges_after_fall++;

  always @(posedge reg_ack) begin
    if (judge_reset && !test_mode && !rst_core_n && rst_reg_n && reg_edges_after_fall > 3)
      report_error($sformatf("reg_ack rose at clk_reg edge %0d after rst_core_n fell, in the core reset",
                             reg_edges_after_fall));
  end

  // Register side hold after a core reset
  // The hold ends two clk_reg edges after the synchronized release, that is
  // after the fourth edge, so reg_ack cannot rise before the fifth. A request
  // raised during or after the reset only starts then and needs three more
  // edges to reach reg_ack, so for it the bound is the eighth edge.
  int reg_edges_after_release = 1000;
  bit request_across_reset = 1'b0;

  always @(negedge rst_core_n)
    request_across_reset = (reg_req === 1'b1);

  always @(negedge reg_req)
    request_across_reset = 1'b0;

  always @(posedge rst_core_n)
    reg_edges_after_release = 0;

  always @(posedge clk_reg)
    if (reg_edges_after_release < 1000)
      reg_edges_after_release++;

  always @(posedge reg_ack) begin
    if (judge_reset && !test_mode && rst_core_n && rst_reg_n
        && reg_edges_after_release < (request_across_reset ? 5 : 8))
      report_error($sformatf("reg_ack rose at clk_reg edge %0d after the core reset ended (%0s)", reg_edges_after_release,
                             request_across_reset ? "request held across it" : "request made after it fell"));
  end

  // Layer control
  int layers_expected = 0;
  bit status_poll_enable = 1'b0;

  task automatic load_weights(input int gap_percent);
    wgt_gap_percent = gap_percent;
    push_case_weights(0, wgt_count - 1);
    wait_weights_sent();
    check_weight_status("after the weight load");
  endtask

  task automatic write_scales();
    for (int n = 0; n < 8; n++)
      reg_write(ADDR_SCALE + 8'(n), scale_mem[n]);
    for (int n = 0; n < 8; n++)
      check_reg(ADDR_SCALE + 8'(n), scale_mem[n], SCALE_MASK, "scale read back");
  endtask

  task automatic configure_layer(input int gap_percent);
    load_weights(gap_percent);
    write_scales();
    clear_status();
    model_wgt_errors = 0;
    check_reg(ADDR_STATUS, WGT_VALID_ALL, 32'hFFFF_FFFF, "status before START");
  endtask

  task automatic start_layer(input int check_beats, input bit short);
    logic [31:0] value;
    arm_output_check(check_beats, short);
    note_start();
    reg_write(ADDR_CTRL, 32'h1);
    layer_running = 1'b1;
    read_status(value);
    if (value[BUSY] !== 1'b1 || value[ERR_START] || value[ERR_REFUSED])
      report_error($sformatf("START not taken: STATUS %h", value));
  endtask

  // Poll STATUS during a layer: BUSY must stay high until the last output
  // beat, and no error may be raised.
  task automatic poll_status();
    logic [31:0] value;
    bit acked;
    realtime ack_time;
    int reads;
    reads = 0;
    while (status_poll_enable) begin
      reg_transfer(1'b0, ADDR_STATUS, '0, value, acked, ack_time);
      if (acked && status_poll_enable) begin
        reads++;
        if (value[BUSY] !== 1'b1 && fout_index < fout_limit)
          report_error($sformatf("BUSY low with %0d output beats to come", fout_limit - fout_index));
        if ((value & STATUS_ERRORS) != 0)
          report_error($sformatf("error bit during the layer: STATUS %h", value));
      end
      repeat (200 + random_below(600))
        @(posedge clk_core);
    end
    note($sformatf("STATUS polled %0d times during the layer", reads));
  endtask

  task automatic wait_outputs(input int beats);
    while (fout_index < beats && fout_mode == FOUT_CHECK)
      @(posedge clk_core);
  endtask

  // A weight block may be waiting for the end of the layer, so WGT_VALID can
  // be masked here.
  task automatic finish_layer(input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] value;
    wait_outputs(fout_limit);
    status_poll_enable = 1'b0;
    layer_running = 1'b0;
    wait_status(32'(1) << DONE, 32'h3, 60, "end of layer", value);
    if ((value & mask) !== ((WGT_VALID_ALL | (32'(1) << DONE)) & mask))
      report_error($sformatf("STATUS after the layer %h", value));
    if (fin_queue.size() != fin_queued_ahead)
      report_error($sformatf("%0d input beats queued at the end of the layer, %0d of them for the next one",
                             fin_queue.size(), fin_queued_ahead));
    if (fin_state != FIN_IDLE || fin_used != fin_count)
      report_error($sformatf("%0d of %0d input beats used by the end of the layer", fin_used, fin_count));
    fout_mode = FOUT_NONE;
    layers_expected++;
    check_reg(ADDR_LAYERS, 32'(layers_expected), 32'hFFFF_FFFF, "LAYERS");
  endtask

  task automatic run_full_layer(input int fin_gap, input bit poll);
    start_layer(fout_count, 1'b0);
    fin_gap_percent = fin_gap;
    push_case_input(0, fin_count - 1);
    if (poll) begin
      status_poll_enable = 1'b1;
      fork
        poll_status();
      join_none
    end
    finish_layer();
  endtask

  // A layer checked up to its first beats, then left running
  task automatic run_short_layer(input int beats);
    start_layer(beats, 1'b1);
    push_case_input(0, fin_count - 1);
    wait_outputs(beats);
  endtask

  task automatic expect_reset_state(input string what, input logic [31:0] status_extra);
    check_reg(ADDR_STATUS, (32'(1) << CFG_LOST) | status_extra, 32'hFFFF_FFFF, what);
    check_reg(ADDR_LAYERS, 32'h0, 32'hFFFF_FFFF, what);
    check_reg(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, what);
    for (int n = 0; n < 8; n++)
      check_reg(ADDR_SCALE + 8'(n), 32'h0, 32'hFFFF_FFFF, what);
    layers_expected = 0;
  endtask

  // The resets fall before the first clock edge. From a random start the
  // synchronized resets may already be low, so that the flops only reset at a
  // clock edge, and the reset checks wait two edges of each clock.
  bit judge_reset = 1'b0;

  task automatic power_up();
    #0.503;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    note_core_reset();
    fork
      repeat (2)
        @(posedge clk_core);
      repeat (2)
        @(posedge clk_reg);
    join
    judge_reset = 1'b1;
    #(RESET_NS + 13.003 - ($realtime - 0.503));
    rst_core_n = 1'b1;
    #7.0;
    rst_reg_n = 1'b1;
    repeat (4)
      @(posedge clk_reg);
  endtask

  // Tests

  function automatic string case_or(input string name);
    return (case_override != "") ? case_override : name;
  endfunction

  task automatic print_layer_figures();
    if (layer_first_cycle < 0 || layer_last_cycle < layer_first_cycle)
      report_error("no layer timing recorded");
    else
      $display("FIGURE layer_cycles %0d", layer_last_cycle - layer_first_cycle + 1);
    if (layer_last_cycle - layer_first_cycle + 1 > LAYER_LIMIT)
      report_error($sformatf("layer took %0d cycles, over the limit of %0d", layer_last_cycle - layer_first_cycle + 1,
                             LAYER_LIMIT));
    if (peak_from_time < 0.0 || peak_to_time < peak_from_time)
      report_error("P3_out rows 16 to 47 not seen");
    else begin
      $display("FIGURE peak_from_ns %0d", longint'(peak_from_time));
      $display("FIGURE peak_to_ns %0d", longint'(peak_to_time));
    end
  endtask

  // Refused requests in the tail of a layer, from the last input beat until
  // the last output beat, without stalling fout_ so that the layer's cycle
  // count is not changed. A weight block waits on wgt_ all the while.
  task automatic tail_requests(output int memory);
    int          node;
    int          probes;
    logic [31:0] value;
    logic [31:0] unused;
    bit          acked;
    realtime     ack_time;
    bit          must_refuse;

    while (fin_queue.size() > fin_queued_ahead)
      @(negedge clk_core);
    status_poll_enable = 1'b0;
    note($sformatf("tail: %0d output beats after the last input beat", fout_limit - fout_index));
    memory = random_below(10);
    push_case_weights(block_start[memory], block_start[memory] + 512);

    probes = 0;
    while (layer_running) begin
      node = random_below(8);
      reg_transfer(1'b1, ADDR_SCALE + 8'(node), ~scale_mem[node], unused, acked, ack_time);
      must_refuse = layer_end_time < 0.0 || ack_time < layer_end_time;
      reg_read(ADDR_SCALE + 8'(node), value);
      if (must_refuse && (value & SCALE_MASK) !== (scale_mem[node] & SCALE_MASK))
        report_error($sformatf("SCALE %0d written in the tail of the layer: %h", node, value));
      if (must_refuse) begin
        probes++;
        read_status(value);
        if (!value[ERR_REFUSED])
          report_error($sformatf("no ERR_REFUSED for a SCALE write in the tail: STATUS %h", value));
        reg_write(ADDR_STATUS, 32'(1) << ERR_REFUSED);
      end

      // A START that lands after the layer would begin another, so it is
      // only sent while enough output beats remain.
      if (fout_limit - fout_index > 64) begin
        reg_write(ADDR_CTRL, 32'h1);
        read_status(value);
        if (!value[ERR_REFUSED] || !value[BUSY])
          report_error($sformatf("START in the tail not refused: STATUS %h", value));
        reg_write(ADDR_STATUS, 32'(1) << ERR_REFUSED);
      end
    end
    note($sformatf("tail: %0d SCALE writes refused", probes));
    if (probes < 4)
      report_error("tail too short for the refused-write probes");
  endtask

  task automatic test_workload();
    int          memory;
    logic [31:0] value;

    watchdog_cycles = 700000;
    load_case(case_or("layer_a"));
    configure_layer(0);
    fout_ready_percent = 100;
    start_layer(fout_count, 1'b0);
    push_case_input(0, fin_count - 1);
    queue_next_input("layer_b");
    status_poll_enable = 1'b1;
    fork
      poll_status();
    join_none
    tail_requests(memory);
    finish_layer(~(WGT_VALID_ALL | (32'(1) << ERR_REFUSED)));
    print_layer_figures();

    // The weight block that waited loads now, with the same words
    wait_weights_sent();
    check_reg(ADDR_STATUS, WGT_VALID_ALL, WGT_VALID_ALL, "weight block loaded after the layer");

    // Second layer, whose input has waited on fin_ since the first one's last
    // input beat. It must start on its own first beat and run whole.
    load_case("layer_b");
    configure_layer(0);
    fin_queued_ahead = 0;
    start_layer(fout_count, 1'b0);
    finish_layer();
    note($sformatf("second layer: %0d cycles", layer_last_cycle - layer_first_cycle + 1));
  endtask

  task automatic test_stalls();
    int memory;
    int beats;

    watchdog_cycles = 300000;
    load_case(case_or("layer_edge"));
    configure_layer(30);
    fout_ready_percent = 75;
    fout_burst_permille = 2;
    fin_gap_percent = 25;
    void'($value$plusargs("fout_ready=%d", fout_ready_percent));
    void'($value$plusargs("fout_burst=%d", fout_burst_permille));
    void'($value$plusargs("fin_gap=%d", fin_gap_percent));
    beats = 3 * short_beats;
    start_layer(beats, 1'b1);
    push_case_input(0, fin_count - 1);

    // Requests while the array is held by back-pressure
    memory = random_below(10);
    push_case_weights(block_start[memory], block_start[memory] + 512);
    for (int probe = 1; probe <= 3; probe++) begin
      wait_outputs(probe * beats / 4);
      stalled_probe($sformatf("%0d of 3", probe));
    end
    wait_outputs(beats);
    if (wgt_queue.size() != 513)
      report_error("weight beats taken while BUSY");
    check_reg(ADDR_STATUS, WGT_VALID_ALL | 32'(1), 32'hFFFF_FFFF, "status under back-pressure");
  endtask

  task automatic test_back_to_back();
    watchdog_cycles = 1300000;
    load_case(case_or("layer_a"));
    configure_layer(0);
    run_full_layer(0, 1'b0);
    note($sformatf("first layer: %0d cycles", layer_last_cycle - layer_first_cycle + 1));
    load_case("layer_b");
    configure_layer(0);
    run_full_layer(0, 1'b0);
    note($sformatf("second layer: %0d cycles", layer_last_cycle - layer_first_cycle + 1));
  endtask

  // Weight port rules, checked through WGT_VALID and ERR_WGT
  task automatic weight_rules();
    clear_weight_errors();
    check_weight_status("before the weight rules");

    // Data beat where a header is expected
    wgt_queue.push_back(weight_data(random_double_word()));
    wait_weights_sent();
    check_weight_status("data beat without a header");
    clear_weight_errors();
    check_weight_status("ERR_WGT cleared");

    // Memory number over 9
    wgt_queue.push_back(weight_header(10 + random_below(6), 0, 1));
    wgt_queue.push_back(weight_data(random_double_word()));
    wait_weights_sent();
    check_weight_status("header of a memory over 9");
    clear_weight_errors();

    // Block running past address 511, and one ending exactly there
    wgt_queue.push_back(weight_header(2, 500, 13));
    for (int i = 0; i < 13; i++)
      wgt_queue.push_back(weight_data(random_double_word()));
    wait_weights_sent();
    check_weight_status("block past address 511");
    clear_weight_errors();
    wgt_queue.push_back(weight_header(2, 500, 12));
    for (int i = 0; i < 12; i++)
      wgt_queue.push_back(weight_data(random_double_word()));
    wait_weights_sent();
    check_weight_status("block ending at address 511");

    // Whole block, then a later block to the same memory
    wgt_queue.push_back(weight_header(3, 0, 512));
    for (int i = 0; i < 512; i++)
      wgt_queue.push_back(weight_data(random_double_word()));
    wait_weights_sent();
    check_weight_status("whole block of memory 3");
    wgt_queue.push_back(weight_header(3, 7, 2));
    wgt_queue.push_back(weight_data(random_double_word()));
    wgt_queue.push_back(weight_data(random_double_word()));
    wait_weights_sent();
    check_weight_status("later block to memory 3");

    // Two halves are not one block
    for (int half = 0; half < 2; half++) begin
      wgt_queue.push_back(weight_header(4, 256 * half, 256));
      for (int i = 0; i < 256; i++)
        wgt_queue.push_back(weight_data(random_double_word()));
    end
    wait_weights_sent();
    check_weight_status("memory 4 in two blocks");

    // Block cut short by the next header
    wgt_queue.push_back(weight_header(5, 0, 512));
    for (int i = 0; i < 300; i++)
      wgt_queue.push_back(weight_data(random_double_word()));
    wgt_queue.push_back(weight_header(6, 0, 512));
    for (int i = 0; i < 512; i++)
      wgt_queue.push_back(weight_data(random_double_word()));
    wait_weights_sent();
    check_weight_status("block of memory 5 cut by a header");

    // One word short, and one beat too many
    wgt_queue.push_back(weight_header(7, 0, 511));
    for (int i = 0; i < 511; i++)
      wgt_queue.push_back(weight_data(random_double_word()));
    wgt_queue.push_back(weight_header(8, 0, 512));
    for (int i = 0; i < 513; i++)
      wgt_queue.push_back(weight_data(random_double_word()));
    wait_weights_sent();
    check_weight_status("short block and an extra beat");
    clear_weight_errors();
    check_weight_status("after the weight rules");
  endtask

  task automatic test_regs();
    logic [31:0] value;
    logic [31:0] written [8];
    logic [7:0]  address;
    int          memory;
    int          node;

    watchdog_cycles = 400000;
    load_case(case_or("layer_a"));
    wgt_gap_percent = 20;

    // Values after power-up
    expect_reset_state("after power-up", 32'h0);
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0)
      report_error("memory test outputs not low after reset");

    // Undefined addresses read 0 and ignore writes
    for (int a = 4; a < 256; a++)
      if (a < 'h10 || a >= 'h18)
        check_reg(8'(a), 32'h0, 32'hFFFF_FFFF, "undefined address");
    for (int i = 0; i < 24; i++) begin
      address = 8'(4 + random_below(252));
      if (address >= 8'h10 && address < 8'h18)
        address = 8'h80 | address;
      reg_write(address, random_word());
      check_reg(address, 32'h0, 32'hFFFF_FFFF, "undefined address after a write");
    end
    reg_write(ADDR_ID, random_word());
    reg_write(ADDR_LAYERS, random_word());
    expect_reset_state("after writes to read-only and undefined addresses", 32'h0);

    // SCALE registers
    for (int n = 0; n < 8; n++) begin
      written[n] = random_word();
      reg_write(ADDR_SCALE + 8'(n), written[n]);
    end
    for (int n = 0; n < 8; n++)
      check_reg(ADDR_SCALE + 8'(n), written[n] & SCALE_MASK, 32'hFFFF_FFFF, "SCALE read back");
    for (int b = 0; b < 21; b++) begin
      node = b % 8;
      reg_write(ADDR_SCALE + 8'(node), 32'(1) << b);
      check_reg(ADDR_SCALE + 8'(node), 32'(1) << b, 32'hFFFF_FFFF, "SCALE walking one");
      reg_write(ADDR_SCALE + 8'(node), ~(32'(1) << b));
      check_reg(ADDR_SCALE + 8'(node), SCALE_MASK & ~(32'(1) << b), 32'hFFFF_FFFF, "SCALE walking zero");
    end

    // STATUS write-one-to-clear
    reg_write(ADDR_STATUS, 32'h0);
    check_reg(ADDR_STATUS, 32'(1) << CFG_LOST, 32'hFFFF_FFFF, "STATUS after writing 0");
    reg_write(ADDR_STATUS, ~(32'(1) << CFG_LOST));
    check_reg(ADDR_STATUS, 32'(1) << CFG_LOST, 32'hFFFF_FFFF, "STATUS after writing ones elsewhere");
    reg_write(ADDR_STATUS, 32'(1) << CFG_LOST);
    check_reg(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, "CFG_LOST cleared");

    // START without weights
    reg_write(ADDR_CTRL, 32'h1);
    check_reg(ADDR_STATUS, 32'(1) << ERR_START, 32'hFFFF_FFFF, "START without weights");
    reg_write(ADDR_STATUS, 32'(1) << ERR_START);
    reg_write(ADDR_CTRL, 32'hFFFF_FFFE);
    check_reg(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, "CTRL write without bit 0");
    check_reg(ADDR_LAYERS, 32'h0, 32'hFFFF_FFFF, "LAYERS after refused starts");

    weight_rules();

    // START with one memory missing
    load_weights(20);
    memory = random_below(10);
    wgt_queue.push_back(weight_header(memory, 0, 1));
    wgt_queue.push_back(weight_data(random_double_word()));
    wait_weights_sent();
    check_weight_status("one memory overwritten");
    reg_write(ADDR_CTRL, 32'h1);
    check_reg(ADDR_STATUS, (WGT_VALID_ALL & ~(32'(1) << (16 + memory))) | (32'(1) << ERR_START),
              32'hFFFF_FFFF, "START with one memory missing");
    push_case_weights(block_start[memory], block_start[memory] + 512);
    wait_weights_sent();
    write_scales();
    clear_status();
    check_reg(ADDR_STATUS, WGT_VALID_ALL, 32'hFFFF_FFFF, "configured");

    // Requests while BUSY
    start_layer(fout_count, 1'b0);
    node = random_below(8);
    reg_write(ADDR_SCALE + 8'(node), ~scale_mem[node]);
    check_reg(ADDR_SCALE + 8'(node), scale_mem[node], SCALE_MASK, "SCALE written while BUSY");
    check_reg(ADDR_STATUS, WGT_VALID_ALL | (32'(1) << ERR_REFUSED) | 32'(1), 32'hFFFF_FFFF,
              "SCALE write refused");
    reg_write(ADDR_STATUS, 32'(1) << ERR_REFUSED);
    check_reg(ADDR_STATUS, WGT_VALID_ALL | 32'(1), 32'hFFFF_FFFF, "ERR_REFUSED cleared while BUSY");
    reg_write(ADDR_CTRL, 32'h1);
    check_reg(ADDR_STATUS, WGT_VALID_ALL | (32'(1) << ERR_REFUSED) | 32'(1), 32'hFFFF_FFFF,
              "START refused while BUSY");
    reg_write(ADDR_STATUS, 32'(1) << ERR_REFUSED | 32'(1) | (32'(1) << 16));
    check_reg(ADDR_STATUS, WGT_VALID_ALL | 32'(1), 32'hFFFF_FFFF, "BUSY and WGT_VALID are read-only");
    check_reg(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID while BUSY");
    check_reg(ADDR_LAYERS, 32'h0, 32'hFFFF_FFFF, "LAYERS while BUSY");
    for (int n = 0; n < 8; n++)
      check_reg(ADDR_SCALE + 8'(n), scale_mem[n], SCALE_MASK, "SCALE while BUSY");

    // A weight block offered while BUSY waits for the end of the layer
    memory = random_below(10);
    push_case_weights(block_start[memory], block_start[memory] + 512);
    repeat (300)
      @(posedge clk_core);
    if (wgt_queue.size() != 513)
      report_error("weight beats taken while BUSY");

    // A core reset ends the layer, after which the block loads
    #(random_below(7000) * 0.001);
    pulse_core_reset(RESET_NS);
    wait_weights_sent();
    expect_reset_state("after a reset that ended the layer", 32'(1) << (16 + memory));

    start_against_weights();
  endtask

  // START against a weight block of random words. The block's header is
  // offered a little later in each attempt until it is taken in the cycles in
  // which START takes effect. Before that, the header clears WGT_VALID first
  // and START is refused. In the window START is taken, the header still
  // clears WGT_VALID, every data beat taken with it is lost with ERR_WGT, and
  // the layer runs on the old weights. The memory is one that the first
  // output rows use, so a lost beat that was written shows in the output.
  task automatic start_against_weights();
    int          memory;
    int          attempts;
    bit          hit;
    longint      taken_before;
    int          taken;
    logic [31:0] value;
    logic [31:0] unused;
    bit          acked;
    realtime     ack_time;

    configure_layer(0);
    memory = (random_below(5) == 4) ? 8 : random_below(4);
    hit = 1'b0;
    attempts = 0;
    reg_random_gaps = 1'b0;
    for (int offset = 0; offset < 16 && !hit; offset++) begin
      attempts++;
      arm_output_check(RACE_BEATS, 1'b1);
      taken_before = wgt_accepted;
      note_start();
      fork
        reg_transfer(1'b1, ADDR_CTRL, 32'h1, unused, acked, ack_time);
        begin
          wait (reg_req === 1'b1);
          repeat (offset)
            @(posedge clk_core);
          @(negedge clk_core);
          wgt_queue.push_back(weight_header(memory, 0, 512));
          for (int i = 0; i < 512; i++)
            wgt_queue.push_back(weight_data(random_double_word()));
        end
      join
      read_status(value);
      taken = int'(wgt_accepted - taken_before);
      if (!value[BUSY]) begin
        // Refused, so nothing was lost and the block loads whole
        fout_mode = FOUT_NONE;
        if (taken == 0 || !value[ERR_START])
          report_error($sformatf("START not taken, but not refused by a header before it: STATUS %h, %0d weight beats taken",
                                 value, taken));
        wait_weights_sent();
        check_reg(ADDR_STATUS, WGT_VALID_ALL | (32'(1) << ERR_START), 32'hFFFF_FFFF, "block after a refused START");
        push_case_weights(block_start[memory], block_start[memory] + 512);
        wait_weights_sent();
        reg_write(ADDR_STATUS, 32'(1) << ERR_START);
      end else begin
        layer_running = 1'b1;
        if (taken == 0)
          break;
        hit = 1'b1;
        if (value !== ((WGT_VALID_ALL & ~(32'(1) << (16 + memory))) | (taken > 1 ? 32'(1) << ERR_WGT : 32'h0)
                       | 32'(1)))
          report_error($sformatf("START with %0d weight beats of memory %0d taken as it took effect: STATUS %h",
                                 taken, memory, value));
      end
    end
    reg_random_gaps = 1'b1;
    note($sformatf("START against a block of memory %0d: %0d attempts, %0d beats taken in the window", memory,
                   attempts, taken));
    if (!hit)
      report_error("START never met the weight block");

    // The layer runs on the old weights, checked over the first P3_out row
    push_case_input(0, fin_count - 1);
    wait_outputs(RACE_BEATS);
    check_reg(ADDR_STATUS, 32'(1), 32'h0000_0001, "layer started against a weight block");
    @(negedge clk_core);
    while (wgt_queue.size() > 1)
      void'(wgt_queue.pop_back());
    pulse_core_reset(RESET_NS);
    wait_weights_sent();
    check_reg(ADDR_STATUS, 32'(1) << CFG_LOST, ~(32'(1) << ERR_WGT), "after the layer started against a block");
  endtask

  // CFG_LOST after a core reset that meets a STATUS write
  // The reset sets CFG_LOST. A write raised before the reset ended may still be
  // carried out after it, but it must leave CFG_LOST set. A write raised ten
  // clk_reg edges after the release must clear it, so that a CFG_LOST which
  // never clears cannot pass.
  bit reg_req_rose_in_reset = 1'b0;
  int reg_req_rise_edge = 0;

  always @(posedge reg_req) begin
    reg_req_rose_in_reset = !rst_core_n;
    reg_req_rise_edge = reg_edges_after_release;
  end

  task automatic check_cfg_lost(input string what);
    check_reg(ADDR_STATUS, 32'(1) << CFG_LOST, 32'hFFFF_FFFF, what);
    check_reg(ADDR_SCALE, 32'h0, 32'hFFFF_FFFF, what);
    while (reg_edges_after_release < 10)
      @(posedge clk_reg);
    reg_write(ADDR_STATUS, 32'(1) << CFG_LOST);
    check_reg(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, {what, ", then a write raised after the reset"});
  endtask

  task automatic status_write_across_reset();
    logic [31:0] clear_value;
    logic [31:0] unused;
    bit          acked;
    realtime     ack_time;
    realtime     reset_time;
    int          acked_before;

    reg_random_gaps = 1'b0;
    reg_write(ADDR_STATUS, STATUS_W1C);

    // Reset at each clk_core cycle from the edge that raises reg_req, with both
    // write values at each position
    acked_before = 0;
    for (int step = 0; step < 64; step++) begin
      clear_value = step[0] ? 32'(1) << CFG_LOST : STATUS_W1C;
      reg_write(ADDR_SCALE, (random_word() & SCALE_MASK) | 32'h1);
      reset_time = 0.0;
      fork
        reg_transfer(1'b1, ADDR_STATUS, clear_value, unused, acked, ack_time);
        begin
          wait (reg_req === 1'b1);
          #(real'(step / 2) * core_period_ns);
          reset_time = $realtime;
          pulse_core_reset(RESET_NS);
        end
      join
      if (!acked)
        report_error($sformatf("STATUS write of %h lost across a core reset", clear_value));
      else if (ack_time < reset_time)
        acked_before++;
      check_cfg_lost($sformatf("STATUS write of %h, core reset %0d clk_core cycles after reg_req rose", clear_value,
                               step / 2));
    end
    note($sformatf("STATUS write against a core reset: %0d of 64 acknowledged before the reset", acked_before));
    if (acked_before == 0 || acked_before == 64)
      report_error("core reset positions do not span the STATUS write");

    // Request raised at each clk_reg edge while rst_core_n is low
    for (int step = 0; step < 10; step++) begin
      clear_value = step[0] ? 32'(1) << CFG_LOST : STATUS_W1C;
      reg_write(ADDR_SCALE, (random_word() & SCALE_MASK) | 32'h1);
      fork
        pulse_core_reset(RESET_NS);
        begin
          wait (rst_core_n === 1'b0);
          repeat (step / 2)
            @(posedge clk_reg);
          reg_transfer(1'b1, ADDR_STATUS, clear_value, unused, acked, ack_time);
        end
      join
      if (!acked || !reg_req_rose_in_reset)
        report_error($sformatf("STATUS write %0d not raised and acknowledged in a core reset", step));
      check_cfg_lost($sformatf("STATUS write of %h raised at clk_reg edge %0d of a core reset", clear_value,
                               step / 2 + 1));
    end

    // Request raised 5 ns after the first or second clk_reg edge after the
    // release. It is high at the third edge, while the flag is still set, so it
    // is stale. Raising it between edges keeps the edge that samples it fixed.
    for (int step = 0; step < 4; step++) begin
      clear_value = step[0] ? 32'(1) << CFG_LOST : STATUS_W1C;
      reg_write(ADDR_SCALE, (random_word() & SCALE_MASK) | 32'h1);
      fork
        pulse_core_reset(RESET_NS);
        begin
          wait (rst_core_n === 1'b0);
          wait (rst_core_n === 1'b1);
          repeat (step / 2)
            @(posedge clk_reg);
          reg_raise_delay_ns = 5.0;
          reg_transfer(1'b1, ADDR_STATUS, clear_value, unused, acked, ack_time);
          reg_raise_delay_ns = 0.0;
        end
      join
      if (!acked || reg_req_rose_in_reset || reg_req_rise_edge > 2)
        report_error($sformatf("STATUS write %0d not raised and acknowledged after a core reset", step));
      check_cfg_lost($sformatf("STATUS write of %h raised 5 ns after clk_reg edge %0d after a core reset", clear_value,
                               step / 2 + 1));
    end
    reg_random_gaps = 1'b1;
  endtask

  task automatic test_reset_core();
    int          memory;
    int          position;
    longint      target;
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] pre_status;
    logic [31:0] post_status;
    bit          acked;
    bit          write;
    realtime     ack_time;
    realtime     reset_time;
    int          node;
    int          leftovers;
    int          late_beats;
    int          next_beat;
    int          first;

    watchdog_cycles = 200000;
    load_case(case_or("layer_a"));

    // Reset at the header, at beat 200 and at the last beat of a weight block,
    // with the next block of the file behind it
    first = 513 * random_below(wgt_count / 513 - 1);
    memory = int'(wgt_mem[first][3:0]);
    if (!wgt_mem[first][64] || !wgt_mem[first + 513][64])
      report_error("case weight blocks are not 513 beats apart");
    for (int step = 0; step < 3; step++) begin
      position = (step == 0) ? 0 : (step == 1) ? 200 : 512;
      wgt_gap_percent = 10;
      target = wgt_accepted + position;
      push_case_weights(first, first + 1025);
      while (wgt_accepted < target)
        @(negedge clk_core);
      #(random_below(7000) * 0.001);
      pulse_core_reset(RESET_NS);
      wait_weights_sent();
      check_weight_status($sformatf("reset at beat %0d of the block of memory %0d", position, memory));
      check_reg(ADDR_STATUS, 32'(1) << CFG_LOST, 32'(1) << CFG_LOST, "CFG_LOST after a reset");
    end

    // Leftover data beats that look like a header must not start a block
    wgt_queue.push_back(weight_header(memory, 0, 512));
    for (int i = 0; i < 200; i++)
      wgt_queue.push_back(weight_data(random_double_word()));
    wait_weights_sent();
    pulse_core_reset(RESET_NS);
    wgt_queue.push_back(weight_data(weight_header((memory + 1) % 10, 0, 512)));
    for (int i = 0; i < 512; i++)
      wgt_queue.push_back(weight_data(random_double_word()));
    wait_weights_sent();
    check_weight_status("header-like data after a reset");

    // Core reset in each phase of a register transfer
    for (int step = 0; step < 48; step++) begin
      node = random_below(8);
      write = step[0];
      reg_write(ADDR_CTRL, 32'h1);
      reg_write(ADDR_STATUS, 32'(1) << CFG_LOST | 32'(1) << ERR_WGT);
      pre_status = 32'(1) << ERR_START;
      post_status = 32'(1) << CFG_LOST;
      data = (random_word() & SCALE_MASK) | 32'h1;
      reset_time = 0.0;
      fork
        reg_transfer(write, write ? ADDR_SCALE + 8'(node) : ADDR_STATUS, data, value, acked, ack_time);
        begin
          wait (reg_req === 1'b1);
          #(real'(step) * 6.1 + random_below(2000) * 0.001);
          reset_time = $realtime;
          pulse_core_reset(RESET_NS);
        end
      join
      if (!acked)
        report_error("transfer lost across a core reset");
      if (write) begin
        reg_read(ADDR_SCALE + 8'(node), value);
        if (ack_time < reset_time ? value !== 32'h0 : (value !== 32'h0 && value !== data))
          report_error($sformatf("SCALE %0d reads %h after a write of %h cut by a core reset (step %0d)", node,
                                 value, data, step));
      end else if (ack_time < reset_time ? value !== pre_status
                                         : (value !== pre_status && value !== post_status))
        report_error($sformatf("STATUS read across a core reset gave %h (step %0d)", value, step));
    end

    // Requests made during a core reset, and in the first register cycle after it
    for (int attempt = 0; attempt < 8; attempt++) begin
      node = random_below(8);
      data = random_word() & SCALE_MASK;
      fork
        pulse_core_reset(RESET_NS);
        begin
          #(20.0 + random_below(40000) * 0.001);
          reg_write(ADDR_SCALE + 8'(node), data);
        end
      join
      check_reg(ADDR_SCALE + 8'(node), data, 32'hFFFF_FFFF, "write requested during a core reset");
    end
    reg_random_gaps = 1'b0;
    fork
      pulse_core_reset(RESET_NS);
      begin
        @(posedge rst_core_n);
        check_reg(ADDR_STATUS, 32'(1) << CFG_LOST, 32'hFFFF_FFFF, "read in the first cycle after a core reset");
      end
    join
    data = random_word() & SCALE_MASK;
    fork
      pulse_core_reset(RESET_NS);
      begin
        @(posedge rst_core_n);
        reg_write(ADDR_SCALE + 8'd3, data);
      end
    join
    reg_random_gaps = 1'b1;
    check_reg(ADDR_SCALE + 8'd3, data, 32'hFFFF_FFFF, "write in the first cycle after a core reset");

    status_write_across_reset();

    // Reset in mid-layer, with the DMA holding old beats across it
    wgt_gap_percent = 0;
    pulse_core_reset(RESET_NS);
    configure_layer(0);
    run_short_layer(short_beats);
    @(negedge clk_core);
    next_beat = fin_count - fin_queue.size();
    leftovers = 1 + random_below(4);
    trim_input(leftovers);
    #(random_below(7000) * 0.001);
    pulse_core_reset(RESET_NS);
    expect_reset_state("after a reset in mid-layer", 32'h0);

    // The DMA may also deliver more old beats after the next START
    configure_layer(0);
    start_layer(short_beats, 1'b1);
    late_beats = 1 + random_below(3);
    push_case_input(next_beat + leftovers, next_beat + leftovers + late_beats - 1);
    push_case_input(0, fin_count - 1);
    wait_outputs(short_beats);
    check_reg(ADDR_STATUS, WGT_VALID_ALL | 32'(1), 32'hFFFF_FFFF, "layer after leftover beats");
    note($sformatf("%0d leftover beats held across the reset and %0d sent after START", leftovers, late_beats));
  endtask

  task automatic test_reset_reg();
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    logic [7:0]  address;
    bit          acked;
    realtime     ack_time;
    realtime     reset_time;
    int          node;
    int          kept_old;
    int          took_new;
    int          operation;
    int          resets;

    watchdog_cycles = 500000;
    load_case(case_or("layer_a"));
    reg_write(ADDR_STATUS, 32'(1) << CFG_LOST);

    // Register reset in each phase of a SCALE write, core idle
    kept_old = 0;
    took_new = 0;
    for (int step = 0; step < 48; step++) begin
      node = random_below(8);
      old_value = random_word() & SCALE_MASK;
      new_value = ~old_value & SCALE_MASK;
      reg_write(ADDR_SCALE + 8'(node), old_value);
      reset_time = 0.0;
      fork
        reg_transfer(1'b1, ADDR_SCALE + 8'(node), new_value, value, acked, ack_time);
        begin
          wait (reg_req === 1'b1);
          #(real'(step) * 5.3 + random_below(2000) * 0.001);
          reset_time = $realtime;
          pulse_reg_reset(RESET_NS);
        end
      join
      reg_random_gaps = 1'b0;
      reg_read(ADDR_SCALE + 8'(node), value);
      reg_random_gaps = 1'b1;
      if (value === old_value)
        kept_old++;
      else if (value === new_value)
        took_new++;
      else
        report_error($sformatf("SCALE %0d reads %h after a write of %h over %h cut by a register reset", node,
                               value, new_value, old_value));
      if (acked && ack_time < reset_time && value !== new_value)
        report_error("acknowledged write lost in a register reset");
    end
    note($sformatf("register reset during a SCALE write: %0d kept the old value, %0d took the new one", kept_old,
                   took_new));
    check_reg(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after register resets");
    for (int n = 0; n < 8; n++)
      reg_write(ADDR_SCALE + 8'(n), 32'h0);

    // Register resets while a layer runs
    configure_layer(0);
    start_layer(short_beats, 1'b1);
    push_case_input(0, fin_count - 1);
    resets = 0;
    while (fout_index < short_beats && fout_mode == FOUT_CHECK) begin
      operation = random_below(3);
      node = random_below(8);
      address = (operation == 0) ? ADDR_STATUS : (operation == 1) ? ADDR_ID : ADDR_SCALE + 8'(node);
      fork
        reg_transfer(operation == 2, address, ~scale_mem[node], value, acked, ack_time);
        begin
          wait (reg_req === 1'b1);
          #(random_below(250000) * 0.001);
          pulse_reg_reset(RESET_NS);
        end
      join
      resets++;
      reg_random_gaps = 1'b0;
      check_reg(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID in the first cycle after a register reset");
      reg_random_gaps = 1'b1;
      check_reg(ADDR_STATUS, WGT_VALID_ALL | 32'(1), ~(32'(1) << ERR_REFUSED), "STATUS after a register reset");
      check_reg(ADDR_SCALE + 8'(node), scale_mem[node], SCALE_MASK, "SCALE after a register reset");
      repeat (100 + random_below(300))
        @(posedge clk_core);
    end
    note($sformatf("%0d register resets during the layer", resets));
  endtask

  task automatic test_reset_both();
    int          state;
    int          leftovers;
    logic [31:0] value;
    bit          acked;
    realtime     ack_time;

    watchdog_cycles = 600000;
    load_case(case_or("layer_a"));

    // Random start state
    state = random_below(4);
    case (state)
      0: begin
        wgt_gap_percent = random_below(40);
        push_case_weights(0, wgt_count - 1);
        repeat (random_below(5000))
          @(posedge clk_core);
      end
      1: begin
        configure_layer(random_below(20));
        fin_gap_percent = random_below(30);
        run_short_layer(1 + random_below(short_beats));
      end
      2: begin
        for (int n = 0; n < 8; n++)
          reg_write(ADDR_SCALE + 8'(n), random_word());
        reg_write(ADDR_CTRL, 32'h1);
      end
      default: begin
        @(negedge clk_core);
        mbist_en = 1'b1;
        repeat (random_below(20000))
          @(posedge clk_core);
      end
    endcase
    note($sformatf("random start state %0d", state));

    // Both resets at once, with a register transfer in flight
    fork
      if (random_below(2) == 1)
        reg_transfer(random_below(2), ADDR_SCALE + 8'(random_below(8)), random_word(), value, acked, ack_time);
      begin
        repeat (random_below(12))
          @(posedge clk_reg);
        @(negedge clk_core);
        trim_input(random_below(4));
        while (wgt_queue.size() > 1)
          void'(wgt_queue.pop_back());
        #(random_below(7000) * 0.001);
        align_reset_instant();
        rst_core_n = 1'b0;
        rst_reg_n = 1'b0;
        note_core_reset();
        mbist_en = 1'b0;
        #(RESET_NS);
        rst_core_n = 1'b1;
        rst_reg_n = 1'b1;
      end
    join
    leftovers = fin_queue.size();
    wait_weights_sent();
    expect_reset_state("after both resets", (model_wgt_errors != 0 ? 32'(1) << ERR_WGT : 32'h0)
                                            | (32'(model_wgt_valid) << 16));
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0)
      report_error("memory test outputs not low after both resets");

    // Normal short sequence
    wgt_gap_percent = 0;
    fin_gap_percent = 0;
    configure_layer(0);
    run_short_layer(short_beats);
    check_reg(ADDR_STATUS, WGT_VALID_ALL | 32'(1), 32'hFFFF_FFFF, "layer after both resets");
    note($sformatf("%0d leftover input beats across the resets", leftovers));
  endtask

  task automatic test_mbist();
    longint start_cycle;
    longint cycles;
    longint taken_before;
    int     late_beats;
    int     memory;
    logic [31:0] value;

    watchdog_cycles = 500000;
    load_case(case_or("layer_a"));
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0)
      report_error("memory test outputs not low before the test");

    // Every memory valid, then a weight block running into the start of the
    // test. Beats taken after mbist_en rose are lost to the test.
    load_weights(0);
    clear_status();
    model_wgt_errors = 0;
    check_reg(ADDR_STATUS, WGT_VALID_ALL, 32'hFFFF_FFFF, "weights before the memory test");
    memory = random_below(10);
    push_case_weights(block_start[memory], block_start[memory] + 512);
    taken_before = wgt_accepted + 50 + random_below(400);
    while (wgt_accepted < taken_before)
      @(negedge clk_core);

    mbist_en = 1'b1;
    taken_before = wgt_accepted;
    start_cycle = cycle;
    while (mbist_done !== 1'b1) begin
      @(posedge clk_core);
      if (mbist_fail !== 1'b0)
        report_error($sformatf("mbist_fail %b while the memory test runs", mbist_fail));
      if (cycle - start_cycle > 300000) begin
        report_error("memory test never finished");
        break;
      end
    end
    cycles = cycle - start_cycle;
    $display("FIGURE mbist_cycles %0d", cycles);

    // March C- at two backgrounds over 1,024 words needs at least this many
    if (cycles < 20480)
      report_error($sformatf("memory test finished after only %0d cycles", cycles));
    if (mbist_fail !== 1'b0)
      report_error("memory test failed");
    late_beats = int'(wgt_accepted - taken_before);
    if (late_beats == 0)
      report_error("no weight beat taken after mbist_en rose");
    read_status(value);
    if (value !== (32'(1) << ERR_WGT))
      report_error($sformatf("STATUS %h after the memory test, %0d weight beats taken after mbist_en rose", value,
                             late_beats));
    repeat (50) begin
      @(posedge clk_core);
      if (mbist_done !== 1'b1 || mbist_fail !== 1'b0)
        report_error("memory test result not held");
    end
    @(negedge clk_core);
    mbist_en = 1'b0;
    repeat (4)
      @(posedge clk_core);
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0)
      report_error("memory test outputs not cleared after mbist_en fell");

    // The rest of the block loads, but the block lost beats to the test
    wait_weights_sent();
    check_reg(ADDR_STATUS, 32'(1) << ERR_WGT, 32'hFFFF_FFFF, "block cut by the memory test");
    note($sformatf("memory %0d: %0d weight beats taken after mbist_en rose", memory, late_beats));

    // The block works after a core reset
    pulse_core_reset(RESET_NS);
    expect_reset_state("after the memory test", 32'h0);
    configure_layer(0);
    run_short_layer(short_beats);
  endtask

  task automatic tag_error_layer(input bit wrong_node);
    int          junk;
    int          position;
    logic [83:0] beat;
    logic [31:0] value;

    configure_layer(0);
    start_layer(short_beats, 1'b1);
    junk = 2 + random_below(4);
    push_junk_input(junk);
    push_case_input(0, fin_count - 1);
    position = 200 + random_below(3000);

    while (fin_queue.size() > fin_count - 100)
      @(negedge clk_core);
    check_reg(ADDR_STATUS, WGT_VALID_ALL | 32'(1), 32'hFFFF_FFFF, "leftover beats dropped without ERR_TAG");

    while (fin_queue.size() > fin_count - position)
      @(negedge clk_core);
    beat = fin_queue[1];
    if (wrong_node)
      beat[72:70] = (beat[72:70] == 3'd3) ? 3'd4 : 3'd3;
    else
      beat[69:64] = beat[69:64] + 6'd1 + 6'(random_below(8));
    beat[73] = 1'b0;
    fin_queue.insert(1, beat);
    wait_status(32'(1) << ERR_TAG | 32'(1), 32'(1) << ERR_TAG | 32'(1), 60, "ERR_TAG after a wrong tag", value);
    if (wrong_node)
      note($sformatf("wrong node at input beat %0d", position));
    else
      note($sformatf("wrong row at input beat %0d", position));
    wait_outputs(short_beats);
  endtask

  task automatic test_tag_error();
    watchdog_cycles = 600000;
    load_case(case_or("layer_a"));
    tag_error_layer(1'b0);
    @(negedge clk_core);
    trim_input(random_below(4));
    pulse_core_reset(RESET_NS);
    expect_reset_state("after a reset that cleared ERR_TAG", 32'h0);
    tag_error_layer(1'b1);
  endtask

  // A weight block paused across the memory test. The test overwrites the
  // words that the block wrote before it, so the block must not make its
  // memory valid when it completes afterwards.
  task automatic test_mbist_block();
    int memory;
    int first_words;

    watchdog_cycles = 200000;
    load_case(case_or("layer_a"));
    load_weights(0);
    clear_status();
    memory = random_below(10);
    first_words = 50 + random_below(400);
    push_case_weights(block_start[memory], block_start[memory] + first_words);
    wait_weights_sent();

    @(negedge clk_core);
    mbist_en = 1'b1;
    while (mbist_done !== 1'b1)
      @(posedge clk_core);
    @(negedge clk_core);
    mbist_en = 1'b0;
    repeat (4)
      @(posedge clk_core);

    push_case_weights(block_start[memory] + first_words + 1, block_start[memory] + 512);
    wait_weights_sent();
    check_reg(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF,
              $sformatf("block of memory %0d paused after %0d words across the memory test", memory, first_words));
  endtask

  // Register transfer in test mode, on clk_core edges
  task automatic test_mode_transfer(input logic write, input logic [7:0] address, input logic [31:0] data,
                                    output logic [31:0] read_data);
    int waited;
    read_data = '0;
    @(negedge clk_core);
    reg_wr = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1) begin
      @(negedge clk_core);
      waited++;
      if (waited > 100) begin
        report_error($sformatf("test mode: %s of 0x%02h not acknowledged", write ? "write" : "read ", address));
        reg_req = 1'b0;
        return;
      end
    end
    read_data = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0) begin
      @(negedge clk_core);
      if (!write && reg_rdata !== read_data)
        report_error($sformatf("test mode: reg_rdata of 0x%02h changed while reg_ack was high", address));
      waited++;
      if (waited > 100) begin
        report_error("test mode: reg_ack stays high after reg_req fell");
        break;
      end
    end
    reg_wr = random_below(2);
    reg_addr = random_word();
    reg_wdata = random_word();
  endtask

  task automatic test_mode_check(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    test_mode_transfer(1'b0, address, '0, value);
    if (value !== expected)
      report_error($sformatf("test mode, %s: register 0x%02h reads %h, expected %h", what, address, value, expected));
  endtask

  task automatic test_mode_resets(input real length_ns);
    align_reset_instant();
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    note_core_reset();
    #(length_ns);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
  endtask

  // In test mode clk_core clocks the register side through the clock mux and
  // both reset synchronizers are bypassed. clk_reg is stopped throughout, so
  // every acknowledge comes from clk_core.
  task automatic test_test_mode();
    logic [31:0] written [8];
    logic [31:0] value;
    logic [31:0] data;
    int          node;
    int          waited;

    watchdog_cycles = 200000;
    load_case(case_or("layer_a"));
    @(negedge clk_core);
    clk_reg_running = 1'b0;
    repeat (8)
      @(negedge clk_core);
    test_mode = 1'b1;
    test_mode_resets(RESET_NS);
    repeat (2)
      @(negedge clk_core);

    test_mode_check(ADDR_ID, ID_VALUE, "ID");
    test_mode_check(ADDR_STATUS, 32'(1) << CFG_LOST, "STATUS after both resets");
    test_mode_check(ADDR_LAYERS, 32'h0, "LAYERS");
    test_mode_check(8'h04 + 8'(random_below(12)), 32'h0, "undefined address");
    for (int n = 0; n < 8; n++) begin
      written[n] = random_word();
      test_mode_transfer(1'b1, ADDR_SCALE + 8'(n), written[n], value);
    end
    for (int n = 0; n < 8; n++)
      test_mode_check(ADDR_SCALE + 8'(n), written[n] & SCALE_MASK, "SCALE read back");
    test_mode_transfer(1'b1, ADDR_STATUS, 32'(1) << CFG_LOST, value);
    test_mode_check(ADDR_STATUS, 32'h0, "CFG_LOST cleared");
    test_mode_transfer(1'b1, ADDR_CTRL, 32'h1, value);
    test_mode_check(ADDR_STATUS, 32'(1) << ERR_START, "START without weights");

    // The core reset acts and ends at once, and a request made during it is
    // held until it ends and then carried out
    node = random_below(8);
    data = random_word() & SCALE_MASK;
    @(negedge clk_core);
    align_reset_instant();
    rst_core_n = 1'b0;
    note_core_reset();
    @(negedge clk_core);
    reg_wr = 1'b1;
    reg_addr = ADDR_SCALE + 8'(node);
    reg_wdata = data;
    reg_req = 1'b1;
    repeat (20) begin
      @(negedge clk_core);
      if (reg_ack !== 1'b0)
        report_error("test mode: reg_ack high during a core reset");
    end
    align_reset_instant();
    rst_core_n = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < 100) begin
      @(negedge clk_core);
      waited++;
    end
    if (reg_ack !== 1'b1)
      report_error("test mode: request made during a core reset not acknowledged");
    reg_req = 1'b0;
    while (reg_ack !== 1'b0 && waited < 200) begin
      @(negedge clk_core);
      waited++;
    end
    test_mode_check(ADDR_SCALE + 8'(node), data, "write requested during a core reset");
    test_mode_check(ADDR_STATUS, 32'(1) << CFG_LOST, "STATUS after a core reset");

    // A register reset alone keeps the core registers
    test_mode_transfer(1'b1, ADDR_STATUS, 32'(1) << CFG_LOST, value);
    align_reset_instant();
    rst_reg_n = 1'b0;
    @(negedge clk_core);
    if (reg_ack !== 1'b0)
      report_error("test mode: reg_ack high during a register reset");
    #(RESET_NS);
    align_reset_instant();
    rst_reg_n = 1'b1;
    test_mode_check(ADDR_SCALE + 8'(node), data, "SCALE after a register reset");
    test_mode_check(ADDR_STATUS, 32'h0, "STATUS after a register reset");

    // Back to functional mode, then a layer
    @(negedge clk_core);
    test_mode = 1'b0;
    clk_reg_running = 1'b1;
    repeat (4)
      @(posedge clk_reg);
    test_mode_resets(RESET_NS);
    repeat (4)
      @(posedge clk_reg);
    expect_reset_state("after leaving test mode", 32'h0);
    configure_layer(0);
    run_short_layer(short_beats);
  endtask

  // Refused requests with fout_ held low
  task automatic stalled_probe(input string phase);
    int          node;
    logic [31:0] value;
    fout_hold = 1'b1;
    repeat (20)
      @(posedge clk_core);
    node = random_below(8);
    reg_write(ADDR_SCALE + 8'(node), ~scale_mem[node]);
    check_reg(ADDR_SCALE + 8'(node), scale_mem[node], SCALE_MASK, {"SCALE with fout_ held ", phase});
    check_reg(ADDR_STATUS, WGT_VALID_ALL | (32'(1) << ERR_REFUSED) | 32'(1), 32'hFFFF_FFFF,
              {"SCALE write refused with fout_ held ", phase});
    reg_write(ADDR_STATUS, 32'(1) << ERR_REFUSED);
    reg_write(ADDR_CTRL, 32'h1);
    check_reg(ADDR_STATUS, WGT_VALID_ALL | (32'(1) << ERR_REFUSED) | 32'(1), 32'hFFFF_FFFF,
              {"START refused with fout_ held ", phase});
    reg_write(ADDR_STATUS, 32'(1) << ERR_REFUSED);
    if (fout_index >= fout_limit)
      report_error({"layer ended during the probe ", phase});
    fout_hold = 1'b0;
  endtask

  task automatic test_weight_tail();
    int memory;
    int tail_beats;
    int first_index;
    logic [31:0] value;

    watchdog_cycles = 900000;
    load_case(case_or("layer_a"));
    configure_layer(0);
    start_layer(fout_count, 1'b0);
    push_case_input(0, fin_count - 1);

    // The tail starts with the last input beat
    while (fin_queue.size() != 0)
      @(negedge clk_core);
    first_index = fout_index;
    tail_beats = fout_count - fout_index;
    note($sformatf("tail of %0d output beats after the last input beat", tail_beats));

    memory = random_below(10);
    push_case_weights(block_start[memory], block_start[memory] + 512);
    stalled_probe("after the last input beat");
    for (int probe = 1; probe <= 3; probe++) begin
      while (fout_index < first_index + (tail_beats * probe) / 4)
        @(negedge clk_core);
      stalled_probe($sformatf("at %0d of 4", probe));
    end
    while (fout_index < fout_count - 2)
      @(negedge clk_core);
    stalled_probe("before the last beat");

    finish_layer(~WGT_VALID_ALL);
    wait_weights_sent();
    check_reg(ADDR_STATUS, WGT_VALID_ALL | (32'(1) << DONE), 32'hFFFF_FFFF, "block loaded after the layer");
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("case=%s", case_override));
    void'($value$plusargs("short=%d", short_beats));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    rng_main = xorshift(32'h9E37_79B9 ^ (seed * 32'h0101_0101) ^ 32'(seed));
    rng_fin = xorshift(rng_main ^ 32'h2545_F491);
    rng_wgt = xorshift(rng_fin ^ 32'h6C8E_9CF5);
    rng_fout = xorshift(rng_wgt ^ 32'h7F4A_7C15);
    reg_offset_ns = 1.001 + 0.004 * real'(random_below(2500));
    note($sformatf("test %s, seed %0d, core period %0.3f ns, register clock offset %0.3f ns", test_name, seed,
                   core_period_ns, reg_offset_ns));
    power_up();
    case (test_name)
      "workload":     test_workload();
      "stalls":       test_stalls();
      "back_to_back": test_back_to_back();
      "regs":         test_regs();
      "reset_core":   test_reset_core();
      "reset_reg":    test_reset_reg();
      "reset_both":   test_reset_both();
      "mbist":        test_mbist();
      "tag_error":    test_tag_error();
      "weight_tail":  test_weight_tail();
      "test_mode":    test_test_mode();
      "mbist_block":  test_mbist_block();
      default:        report_error({"unknown test ", test_name});
    endcase
    finish_bench();
  end

endmodule
