// wgt_load against a beat-level model: headers, bad beats, WGT_VALID and cut blocks
`timescale 1ps / 1ps

module tb_wgt_load;

  localparam time PERIOD = 7692;
  localparam int MEMORIES = 10;
  localparam int WORDS = 512;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic [63:0] wgt_tdata = '0;
  logic        wgt_tvalid = 1'b0;
  logic        wgt_tready;
  logic        wgt_tlast = 1'b0;
  logic        wgt_tuser = 1'b0;
  logic        busy = 1'b0;
  logic        mbist_active = 1'b0;
  logic [9:0]  mem_we;
  logic [8:0]  mem_addr;
  logic [63:0] mem_wdata;
  logic [9:0]  wgt_valid;
  logic        err_wgt;

  int failures = 0;

  always #(PERIOD / 2) clk = ~clk;

  wgt_load u_wgt_load (
    .clk          (clk),
    .rst_n        (rst_n),
    .wgt_tdata    (wgt_tdata),
    .wgt_tvalid   (wgt_tvalid),
    .wgt_tready   (wgt_tready),
    .wgt_tlast    (wgt_tlast),
    .wgt_tuser    (wgt_tuser),
    .busy         (busy),
    .mbist_active (mbist_active),
    .mem_we       (mem_we),
    .mem_addr     (mem_addr),
    .mem_wdata    (mem_wdata),
    .wgt_valid    (wgt_valid),
    .err_wgt      (err_wgt)
  );

  task automatic fail(input string message);
    failures++;
    $display("FAIL %0t: %s", $time, message);
  endtask

  // Source
  typedef struct packed {
    logic        header;
    logic [63:0] data;
  } beat_t;

  beat_t send_queue[$];
  int    valid_percent = 80;
  int    accepted = 0;

  always @(posedge clk) begin
    if (wgt_tvalid && wgt_tready) begin
      void'(send_queue.pop_front());
      accepted++;
    end
  end

  always @(negedge clk) begin
    if (send_queue.size() > 0 && (wgt_tvalid || ($urandom_range(0, 99) < valid_percent))) begin
      wgt_tvalid <= 1'b1;
      wgt_tuser <= send_queue[0].header;
      wgt_tdata <= send_queue[0].data;
    end else begin
      wgt_tvalid <= 1'b0;
      wgt_tuser <= 1'($urandom());
      wgt_tdata <= {$urandom(), $urandom()};
    end
  end

  function automatic beat_t header_beat(input int memory, input int first, input int length);
    beat_t beat;
    beat.header = 1'b1;
    beat.data = {$urandom(), $urandom()};
    beat.data[3:0] = 4'(memory);
    beat.data[24:16] = 9'(first);
    beat.data[40:32] = 9'(length - 1);
    return beat;
  endfunction

  task automatic queue_block(input int memory, input int first, input int length, input int sent);
    beat_t beat;
    send_queue.push_back(header_beat(memory, first, length));
    for (int word = 0; word < sent; word++) begin
      beat.header = 1'b0;
      beat.data = {$urandom(), $urandom()};
      send_queue.push_back(beat);
    end
  endtask

  // Model of the accepted beats
  typedef struct {
    int          memory;
    int          address;
    logic [63:0] data;
    logic        last;
    logic        whole;
    int          block;
  } write_t;

  write_t      write_queue[$];
  logic [63:0] ideal_memory [MEMORIES][WORDS];
  logic [63:0] actual_memory [MEMORIES][WORDS];
  logic [9:0]  model_valid = '0;
  int          latest_block [MEMORIES];
  bit          block_broken [int];
  int          model_errors = 0;
  int          seen_errors = 0;
  int          lost_writes = 0;

  logic        model_active = 1'b0;
  int          model_memory;
  int          model_address;
  int          model_remaining;
  logic        model_whole;
  int          model_block = 0;

  always @(posedge clk) begin
    if (rst_n && wgt_tvalid && wgt_tready) begin
      if (wgt_tuser) begin
        int first;
        int length;
        first = int'(wgt_tdata[24:16]);
        length = int'(wgt_tdata[40:32]) + 1;
        if ((wgt_tdata[3:0] <= 4'd9) && (first + length <= WORDS)) begin
          model_block++;
          model_active = 1'b1;
          model_memory = int'(wgt_tdata[3:0]);
          model_address = first;
          model_remaining = length;
          model_whole = (first == 0) && (length == WORDS);
          model_valid[model_memory] = 1'b0;
          latest_block[model_memory] = model_block;
        end else begin
          model_active = 1'b0;
          model_errors++;
        end
      end else if (!model_active) begin
        model_errors++;
      end else begin
        write_t write;
        write.memory = model_memory;
        write.address = model_address;
        write.data = wgt_tdata;
        write.last = (model_remaining == 1);
        write.whole = model_whole;
        write.block = model_block;
        write_queue.push_back(write);
        ideal_memory[model_memory][model_address] = wgt_tdata;
        model_address++;
        model_remaining--;
        if (model_remaining == 0) begin
          model_active = 1'b0;
        end
      end
    end

    // The memory test overwrites the words of an open block
    if (rst_n && mbist_active && model_active) begin
      block_broken[model_block] = 1'b1;
    end
  end

  // Writes leave in order, one per data beat. The top drops a write made
  // while busy or mbist_active is high.
  always @(posedge clk) begin
    if (rst_n && (mem_we != '0)) begin
      if (write_queue.size() == 0) begin
        fail("write without a data beat");
      end else begin
        write_t write;
        write = write_queue.pop_front();
        if ((mem_we != (10'd1 << write.memory)) || (mem_addr != 9'(write.address))
            || (mem_wdata != write.data)) begin
          fail($sformatf("write to %03h at %0d, expected memory %0d at %0d", mem_we, mem_addr,
                         write.memory, write.address));
        end
        if (busy || mbist_active) begin
          block_broken[write.block] = 1'b1;
          lost_writes++;
          model_errors++;
        end else begin
          actual_memory[write.memory][write.address] = write.data;
          if (write.last && write.whole && !block_broken.exists(write.block)
              && (latest_block[write.memory] == write.block)) begin
            model_valid[write.memory] = 1'b1;
          end
        end
      end
    end
    if (rst_n && err_wgt) begin
      seen_errors++;
    end
    // The memory test overwrites every word
    if (rst_n && mbist_active) begin
      model_valid = '0;
    end
  end

  // Ready rules
  logic stopped_before = 1'b1;

  always @(posedge clk) begin
    if (wgt_tready && (!rst_n || stopped_before)) begin
      fail("wgt_tready high in reset, while busy or during the memory test");
    end
    stopped_before <= !rst_n || busy || mbist_active;
  end

  task automatic core_reset;
    @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    model_active = 1'b0;
    model_valid = '0;
    write_queue.delete();
  endtask

  task automatic wait_idle;
    int cycles;
    cycles = 0;
    while ((send_queue.size() > 0) && (cycles < 20000)) begin
      @(posedge clk);
      cycles++;
    end
    repeat (8) @(posedge clk);
  endtask

  // Compare at a quiet point; a valid memory must hold exactly its last whole block.
  task automatic check_state(input string what);
    if (write_queue.size() != 0) begin
      fail($sformatf("%s: %0d writes never made", what, write_queue.size()));
    end
    if (wgt_valid !== model_valid) begin
      fail($sformatf("%s: wgt_valid %03h, expected %03h", what, wgt_valid, model_valid));
    end
    if (seen_errors != model_errors) begin
      fail($sformatf("%s: %0d err_wgt pulses, expected %0d", what, seen_errors, model_errors));
    end
    for (int m = 0; m < MEMORIES; m++) begin
      if (wgt_valid[m]) begin
        for (int a = 0; a < WORDS; a++) begin
          if (actual_memory[m][a] !== ideal_memory[m][a]) begin
            fail($sformatf("%s: memory %0d word %0d differs while WGT_VALID is set", what, m, a));
            break;
          end
        end
      end
    end
  endtask

  task automatic load_all;
    for (int m = 0; m < MEMORIES; m++) begin
      queue_block(m, 0, WORDS, WORDS);
    end
    wait_idle();
    check_state("all memories loaded");
    if (wgt_valid != 10'h3FF) begin
      fail("not every memory valid after a full load");
    end
  endtask

  // Cut a whole block to memory 4 by a core reset after a given number of its beats
  task automatic reset_in_block(input int beats);
    int target;
    queue_block(4, 0, WORDS, WORDS);
    target = accepted + beats;
    while (accepted < target) begin
      @(posedge clk);
    end
    core_reset();
    wait_idle();
    check_state($sformatf("core reset after %0d beats of a block", beats));
  endtask

  // Hold the port with busy or mbist_active in the middle of a block
  task automatic stop_in_block(input int beats, input logic memory_test);
    int target;
    valid_percent = 100;
    queue_block(5, 0, WORDS, WORDS);
    target = accepted + beats;
    while (accepted < target) begin
      @(posedge clk);
    end
    @(negedge clk);
    if (memory_test) begin
      mbist_active = 1'b1;
    end else begin
      busy = 1'b1;
    end
    repeat (30) @(negedge clk);
    busy = 1'b0;
    mbist_active = 1'b0;
    wait_idle();
    valid_percent = 80;
    check_state("block held by busy or the memory test");
  endtask

  // Send part of a block, run the memory test with the port idle, then send the rest
  task automatic pause_in_block(input int beats);
    beat_t beat;
    int    errors_before;
    queue_block(5, 0, WORDS, beats);
    wait_idle();
    errors_before = seen_errors;
    @(negedge clk);
    mbist_active = 1'b1;
    repeat (30) @(negedge clk);
    mbist_active = 1'b0;
    for (int word = beats; word < WORDS; word++) begin
      beat.header = 1'b0;
      beat.data = {$urandom(), $urandom()};
      send_queue.push_back(beat);
    end
    wait_idle();
    check_state($sformatf("block paused after %0d beats across the memory test", beats));
    if (wgt_valid[5]) begin
      fail($sformatf("block paused after %0d beats across the memory test sets WGT_VALID", beats));
    end
    if (seen_errors != errors_before) begin
      fail($sformatf("block paused after %0d beats across the memory test gives err_wgt", beats));
    end
  endtask

  initial begin
    #1;
    rst_n = 1'b0;
    for (int m = 0; m < MEMORIES; m++) begin
      latest_block[m] = -1;
    end
    queue_block(0, 0, 4, 4);
    repeat (10) @(posedge clk);
    if (accepted != 0) begin
      fail("beats taken in reset");
    end
    rst_n = 1'b1;
    wait_idle();
    check_state("short block to memory 0");

    load_all();

    // A partial block clears the flag and writes only its own words
    queue_block(3, 100, 50, 50);
    wait_idle();
    check_state("partial block");

    // A whole block cut short by a header, then the new block
    queue_block(3, 0, WORDS, 300);
    queue_block(6, 200, 10, 10);
    wait_idle();
    check_state("block cut by a header");

    // Bad headers and data without a block
    queue_block(10, 0, 4, 4);
    queue_block(15, 0, 1, 0);
    queue_block(7, 500, 20, 3);
    queue_block(2, 511, 1, 1);
    queue_block(2, 0, WORDS, WORDS);
    queue_block(3, 0, WORDS, WORDS);
    queue_block(6, 0, WORDS, WORDS);
    wait_idle();
    check_state("bad headers");
    if (model_errors < 10) begin
      fail("too few bad beats in the bad-header case");
    end

    // Core resets at the header, in the middle and at the last beat of a block
    reset_in_block(1);
    reset_in_block(200);
    reset_in_block(WORDS);
    reset_in_block(WORDS + 1);
    load_all();

    // A layer or the memory test starting in the middle of a block
    stop_in_block(200, 1'b0);
    stop_in_block(300, 1'b1);
    if (lost_writes == 0) begin
      fail("no write met busy or the memory test");
    end
    load_all();

    // A block paused across the memory test, at the header and in mid-block
    pause_in_block(0);
    load_all();
    pause_in_block(1 + $urandom_range(0, WORDS - 2));
    load_all();

    $display("%0d beats, %0d err_wgt pulses, %0d lost writes", accepted, seen_errors, lost_writes);
    if (failures == 0) begin
      $display("PASS tb_wgt_load");
    end else begin
      $fatal(1, "tb_wgt_load: %0d failures", failures);
    end
    $finish;
  end

  initial begin
    #(2000000000);
    $fatal(1, "tb_wgt_load: timeout");
  end

endmodule
