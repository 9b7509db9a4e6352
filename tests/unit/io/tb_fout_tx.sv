// fout_tx with a model of the array's tiles and a random fout_tready
`timescale 1ps / 1ps

module tb_fout_tx;

  localparam time PERIOD = 7692;
  localparam int DEPTH = 28;
  localparam int TILE_DEPTH = 4;
  localparam int TILE_GAP = 16;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        out_valid = 1'b0;
  logic [63:0] out_data = '0;
  logic [2:0]  out_node = '0;
  logic [5:0]  out_row = '0;
  logic [5:0]  out_pixel = '0;
  logic [2:0]  out_og = '0;
  logic        out_row_last = 1'b0;
  logic        out_issue = 1'b0;
  logic [4:0]  out_issue_words = '0;
  logic        out_room;
  logic [63:0] fout_tdata;
  logic        fout_tvalid;
  logic        fout_tready = 1'b0;
  logic        fout_tlast;
  logic [17:0] fout_tuser;
  logic        empty;

  int failures = 0;

  always #(PERIOD / 2) clk = ~clk;

  fout_tx u_fout_tx (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (1'b0),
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
    .empty           (empty)
  );

  task automatic fail(input string message);
    failures++;
    $display("FAIL %0t: %s", $time, message);
  endtask

  typedef struct packed {
    logic        last;
    logic [17:0] user;
    logic [63:0] data;
  } word_t;

  // Array model
  // A tile is issued only while out_room is high, at most one every TILE_GAP
  // cycles, and its words follow after a fixed latency, one a cycle.
  typedef struct packed {
    int          due;
    logic [2:0]  node;
    logic [5:0]  row;
    logic [5:0]  pixel;
    logic [2:0]  og;
    logic        last;
  } arrival_t;

  arrival_t arrivals[$];
  word_t    expect_queue[$];
  logic     array_on = 1'b0;
  int       cycle = 0;
  int       latency = 6;
  int       last_issue = -100;
  int       tiles = 0;
  int       words_out = 0;
  int       words_dropped = 0;
  int       fifo_peak = 0;
  logic     small_tiles = 1'b0;
  int       ready_percent = 50;
  int       ready_percent_list[4] = '{100, 60, 25, 5};

  always @(posedge clk) begin
    cycle++;
  end

  always @(negedge clk) begin
    out_issue <= 1'b0;
    out_valid <= 1'b0;
    if (!rst_n) begin
      arrivals.delete();
    end else begin
      if (array_on && out_room && (cycle - last_issue >= TILE_GAP) && ($urandom_range(0, 99) < 70)) begin
        int       words;
        int       segment;
        arrival_t word;
        words = small_tiles ? 4 : 16 >> $urandom_range(0, 2);
        segment = $urandom_range(0, 3);
        word.node = 3'($urandom_range(small_tiles ? 3 : 0, 7));
        word.row = 6'($urandom());
        word.og = 3'($urandom());
        for (int k = 0; k < words; k++) begin
          word.due = cycle + latency + k;
          word.pixel = 6'(16 * segment + k);
          word.last = (k == words - 1) && (word.og == 3'd7);
          arrivals.push_back(word);
        end
        out_issue <= 1'b1;
        out_issue_words <= 5'(words);
        last_issue = cycle;
        tiles++;
      end
      if ((arrivals.size() > 0) && (arrivals[0].due <= cycle)) begin
        arrival_t word;
        word_t    entry;
        word = arrivals.pop_front();
        out_valid <= 1'b1;
        out_data <= {$urandom(), $urandom()};
        out_node <= word.node;
        out_row <= word.row;
        out_pixel <= word.pixel;
        out_og <= word.og;
        out_row_last <= word.last;
      end else begin
        out_data <= {$urandom(), $urandom()};
        out_node <= 3'($urandom());
        out_row_last <= 1'($urandom());
      end
    end
  end

  // Words of nodes 3 to 7 are expected on fout_ in order.
  always @(posedge clk) begin
    if (rst_n && out_valid) begin
      if (out_node >= 3'd3) begin
        expect_queue.push_back({out_row_last, out_node, out_row, out_pixel, out_og, out_data});
      end else begin
        words_dropped++;
      end
    end
  end

  // Sink
  always @(negedge clk) begin
    fout_tready <= ($urandom_range(0, 99) < ready_percent);
  end

  word_t held_word;
  logic  held_valid = 1'b0;

  always @(posedge clk) begin
    if (rst_n && fout_tvalid) begin
      if (held_valid && ({fout_tlast, fout_tuser, fout_tdata} != held_word)) begin
        fail("fout_ beat changed before it was taken");
      end
      if (fout_tready) begin
        if (expect_queue.size() == 0) begin
          fail("fout_ beat with nothing expected");
        end else begin
          if ({fout_tlast, fout_tuser, fout_tdata} != expect_queue[0]) begin
            fail($sformatf("fout_ beat tag %05h, expected %05h", {fout_tlast, fout_tuser},
                           {expect_queue[0].last, expect_queue[0].user}));
          end
          void'(expect_queue.pop_front());
          words_out++;
        end
      end
    end
    held_valid <= rst_n && fout_tvalid && !fout_tready;
    held_word <= {fout_tlast, fout_tuser, fout_tdata};
  end

  // Credit rule: the FIFO never takes a word when full, and out_room is never
  // high while fewer than 16 entries are unclaimed. The tile FIFO holds one
  // tag for every first word of a tile in the FIFO and never overflows.
  int claimed;
  int tiles_held = 0;
  int tiles_peak = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      tiles_held = 0;
    end else begin
      tiles_held += int'(u_fout_tx.tile_write) - int'(u_fout_tx.tile_read);
      if (tiles_held > tiles_peak) begin
        tiles_peak = tiles_held;
      end
      if (tiles_held > TILE_DEPTH) begin
        fail($sformatf("tile FIFO holds %0d tags", tiles_held));
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (u_fout_tx.fifo_count > fifo_peak) begin
        fifo_peak = u_fout_tx.fifo_count;
      end
      if (u_fout_tx.word_keep && (u_fout_tx.fifo_count == DEPTH) && !u_fout_tx.port_load) begin
        fail("word written into a full FIFO");
      end
      if (u_fout_tx.fifo_count > DEPTH) begin
        fail($sformatf("FIFO holds %0d words", u_fout_tx.fifo_count));
      end
      // The words of a tile issued in this cycle are already in arrivals.
      claimed = u_fout_tx.fifo_count + arrivals.size() + out_valid - (out_issue ? out_issue_words : 0);
      if (out_room && (claimed > DEPTH - 16)) begin
        fail($sformatf("out_room high with %0d words held or on the way", claimed));
      end
      if (empty && ((claimed > 0) || fout_tvalid)) begin
        fail("empty while words are held or on the way");
      end
    end
    if (!rst_n && fout_tvalid) begin
      fail("fout_tvalid high in reset");
    end
  end

  task automatic run_traffic(input int cycles);
    array_on = 1'b1;
    repeat (cycles) @(posedge clk);
  endtask

  task automatic drain;
    int cycles;
    array_on = 1'b0;
    cycles = 0;
    while (((expect_queue.size() > 0) || (arrivals.size() > 0)) && (cycles < 5000)) begin
      @(posedge clk);
      cycles++;
    end
    if (expect_queue.size() > 0) begin
      fail($sformatf("%0d words never sent", expect_queue.size()));
    end
    repeat (4) @(posedge clk);
    if (!empty || !out_room) begin
      fail("not empty with room after draining");
    end
  endtask

  initial begin
    #1;
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;

    foreach (ready_percent_list[i]) begin
      ready_percent = ready_percent_list[i];
      latency = $urandom_range(2, 24);
      run_traffic(3000);
      drain();
    end

    // A long stall of fout_ fills the FIFO, then the port runs at full rate
    ready_percent = 0;
    run_traffic(400);
    if (fifo_peak < DEPTH - 8) begin
      fail($sformatf("FIFO peak %0d under a full stall", fifo_peak));
    end
    ready_percent = 100;
    run_traffic(400);
    drain();

    // Tiles of 4 words of nodes 3 to 7 under a full stall fill the tile FIFO
    tiles_peak = 0;
    small_tiles = 1'b1;
    ready_percent = 0;
    run_traffic(400);
    if (tiles_peak < TILE_DEPTH - 1) begin
      fail($sformatf("tile FIFO peak %0d under a full stall of 4-word tiles", tiles_peak));
    end
    ready_percent = 100;
    run_traffic(400);
    drain();
    small_tiles = 1'b0;

    // Core reset in mid-traffic, then traffic again
    ready_percent = 30;
    run_traffic(500);
    @(negedge clk);
    rst_n = 1'b0;
    array_on = 1'b0;
    expect_queue.delete();
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    #1;
    if (!empty || !out_room || fout_tvalid) begin
      fail("not empty with room after a core reset");
    end
    run_traffic(2000);
    drain();

    $display("%0d tiles, %0d words sent, %0d words of nodes 0 to 2, FIFO peak %0d, tile FIFO peak %0d",
             tiles, words_out, words_dropped, fifo_peak, tiles_peak);
    if (failures == 0) begin
      $display("PASS tb_fout_tx");
    end else begin
      $fatal(1, "tb_fout_tx: %0d failures", failures);
    end
    $finish;
  end

  initial begin
    #(1000000000);
    $fatal(1, "tb_fout_tx: timeout");
  end

endmodule
