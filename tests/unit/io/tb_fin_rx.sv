// fin_rx: first-beat rule, tag check, back-pressure and a core reset mid-stream
`timescale 1ps / 1ps

module tb_fin_rx;

  localparam time PERIOD = 7692;
  localparam int DEPTH = 4;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic [63:0] fin_tdata = '0;
  logic        fin_tvalid = 1'b0;
  logic        fin_tready;
  logic        fin_tlast = 1'b0;
  logic [15:0] fin_tuser = '0;
  logic        in_valid;
  logic [63:0] in_data;
  logic        in_pop = 1'b0;
  logic        exp_valid = 1'b0;
  logic [2:0]  exp_node = '0;
  logic [5:0]  exp_row = '0;
  logic        start = 1'b0;
  logic        busy = 1'b0;
  logic        err_tag;

  int failures = 0;

  always #(PERIOD / 2) clk = ~clk;

  fin_rx u_fin_rx (
    .clk        (clk),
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
    .busy       (busy),
    .err_tag    (err_tag)
  );

  task automatic fail(input string message);
    failures++;
    $display("FAIL %0t: %s", $time, message);
  endtask

  // Beats to send and beats expected at the output
  typedef struct packed {
    logic [63:0] data;
    logic [15:0] user;
  } beat_t;

  beat_t send_queue[$];
  beat_t expect_queue[$];
  int    bad_beats = 0;
  int    err_pulses = 0;
  int    popped = 0;
  int    valid_percent = 70;
  int    pop_percent = 60;
  int    exp_percent = 90;
  int    fifo_peak = 0;

  function automatic logic [15:0] tag(input int node, input int row, input logic first);
    return {6'd0, first, 3'(node), 6'(row)};
  endfunction

  // Source, with random gaps; a beat is held until it is taken.
  always @(posedge clk) begin
    if (fin_tvalid && fin_tready) begin
      void'(send_queue.pop_front());
    end
  end

  always @(negedge clk) begin
    if (send_queue.size() > 0 && (fin_tvalid || ($urandom_range(0, 99) < valid_percent))) begin
      fin_tvalid <= 1'b1;
      fin_tdata <= send_queue[0].data;
      fin_tuser <= send_queue[0].user;
      fin_tlast <= $urandom_range(0, 1);
    end else begin
      fin_tvalid <= 1'b0;
      fin_tdata <= 64'($urandom());
      fin_tuser <= 16'($urandom());
    end
  end

  // Consumer: expects the tag of the next good beat and pops at random
  always @(negedge clk) begin
    in_pop <= 1'b0;
    exp_valid <= 1'b0;
    if (busy && (expect_queue.size() > 0) && ($urandom_range(0, 99) < exp_percent)) begin
      exp_valid <= 1'b1;
      exp_node <= expect_queue[0].user[8:6];
      exp_row <= expect_queue[0].user[5:0];
    end
  end

  // row_sched may pop in the cycle in which it sees in_valid.
  always @(negedge clk) begin
    #1;
    in_pop = in_valid && ($urandom_range(0, 99) < pop_percent);
  end

  always @(posedge clk) begin
    if (rst_n && in_valid && in_pop) begin
      if (expect_queue.size() == 0) begin
        fail("beat delivered with nothing expected");
      end else begin
        if (in_data !== expect_queue[0].data) begin
          fail($sformatf("delivered %016h, expected %016h", in_data, expect_queue[0].data));
        end
        void'(expect_queue.pop_front());
        popped++;
      end
    end
    if (rst_n && err_tag) begin
      err_pulses++;
    end
  end

  // Port and FIFO checks
  always @(posedge clk) begin
    if (rst_n) begin
      if (u_fin_rx.fifo_count > fifo_peak) begin
        fifo_peak = u_fin_rx.fifo_count;
      end
      if (u_fin_rx.fifo_count > DEPTH) begin
        fail($sformatf("FIFO holds %0d entries", u_fin_rx.fifo_count));
      end
      if (u_fin_rx.beat_keep && (u_fin_rx.fifo_count == DEPTH) && !u_fin_rx.head_load) begin
        fail("write into a full FIFO");
      end
      if (in_valid && (!exp_valid || (u_fin_rx.head_node != exp_node) || (u_fin_rx.head_row != exp_row))) begin
        fail("in_valid without a matching expected tag");
      end
    end
  end

  // fin_tready follows busy one cycle late, and stays low while not busy.
  logic busy_before = 1'b0;

  always @(posedge clk) begin
    if (!rst_n && fin_tready) begin
      fail("fin_tready high in reset");
    end
    if (rst_n && fin_tready && !busy_before) begin
      fail("fin_tready high after a cycle without busy");
    end
    busy_before <= rst_n && busy;
  end

  task automatic pulse_start;
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    busy = 1'b1;
  endtask

  task automatic wait_drained(input int limit);
    int cycles;
    cycles = 0;
    while ((expect_queue.size() > 0 || send_queue.size() > 0) && (cycles < limit)) begin
      @(posedge clk);
      cycles++;
    end
    if (expect_queue.size() > 0) begin
      fail($sformatf("%0d beats never delivered", expect_queue.size()));
    end
    repeat (20) @(posedge clk);
  endtask

  // A layer: junk before the first beat, then rows with bad beats mixed in
  task automatic queue_layer(input int rows, input int junk, input int bad_per_row);
    int    node;
    int    row;
    beat_t beat;

    for (int j = 0; j < junk; j++) begin
      beat.data = {32'hDEAD_0000, 32'(j)};
      beat.user = tag($urandom_range(0, 7), $urandom_range(0, 63), 1'b0);
      send_queue.push_back(beat);
    end

    for (int r = 0; r < rows; r++) begin
      node = $urandom_range(0, 7);
      row = $urandom_range(0, 63);
      for (int b = 0; b < 32; b++) begin
        beat.data = {8'(node), 8'(row), 16'(r), 32'($urandom())};
        beat.user = tag(node, row, (r == 0) && (b == 0));
        send_queue.push_back(beat);
        expect_queue.push_back(beat);
        if ((b > 0) && (b % (32 / (bad_per_row + 1)) == 0) && (bad_per_row > 0)) begin
          // A beat of another row, which must be dropped with err_tag
          beat.data = {32'hBAD0_0000, 32'(b)};
          beat.user = tag(node ^ 1, row, 1'b0);
          send_queue.push_back(beat);
          bad_beats++;
        end
      end
    end
  endtask

  initial begin
    // Reset with the source already offering beats
    #1;
    rst_n = 1'b0;
    queue_layer(1, 3, 0);
    repeat (20) @(posedge clk);
    if (send_queue.size() != 35) begin
      fail("beats taken before the first START");
    end
    rst_n = 1'b1;
    repeat (20) @(posedge clk);
    if (send_queue.size() != 35) begin
      fail("beats taken while not busy");
    end
    send_queue.delete();
    expect_queue.delete();

    // First layer: junk before the first beat, no tag errors
    queue_layer(12, 9, 0);
    pulse_start();
    wait_drained(20000);
    if (err_pulses != 0) begin
      fail($sformatf("%0d err_tag pulses without a bad beat", err_pulses));
    end

    // Second layer with bad beats and a slow consumer, so the FIFO fills
    pop_percent = 15;
    queue_layer(10, 5, 3);
    pulse_start();
    wait_drained(40000);
    if (err_pulses != bad_beats) begin
      fail($sformatf("%0d err_tag pulses for %0d bad beats", err_pulses, bad_beats));
    end
    pop_percent = 60;

    // Layer end: busy falls, fin_tready must follow
    @(negedge clk);
    busy = 1'b0;
    repeat (3) @(posedge clk);
    if (fin_tready) begin
      fail("fin_tready high after busy fell");
    end

    // Leftover beats in the FIFO are not used by the next layer
    exp_percent = 0;
    queue_layer(1, 0, 0);
    pulse_start();
    repeat (200) @(posedge clk);
    if (u_fin_rx.fifo_count == 0) begin
      fail("no leftover beats in the FIFO");
    end
    expect_queue.delete();
    @(negedge clk);
    busy = 1'b0;
    exp_percent = 90;
    queue_layer(6, 4, 0);
    pulse_start();
    wait_drained(20000);

    // Core reset in the middle of a layer, then a new layer
    queue_layer(8, 0, 0);
    pulse_start();
    repeat (150) @(posedge clk);
    #1;
    rst_n = 1'b0;
    busy = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    expect_queue.delete();
    // The DMA still holds the rest of the cut layer; all of it must be dropped.
    if (send_queue.size() == 0) begin
      fail("nothing of the cut layer left to drop");
    end
    queue_layer(5, 0, 0);
    pulse_start();
    wait_drained(40000);

    $display("%0d beats delivered, %0d bad beats, %0d err_tag pulses, FIFO peak %0d", popped, bad_beats,
             err_pulses, fifo_peak);
    if (err_pulses != bad_beats) begin
      fail("err_tag pulses outside the bad beats");
    end
    if (fifo_peak < DEPTH - 2) begin
      fail("the FIFO never filled");
    end
    if (failures == 0) begin
      $display("PASS tb_fin_rx");
    end else begin
      $fatal(1, "tb_fin_rx: %0d failures", failures);
    end
    $finish;
  end

  initial begin
    #(1000000000);
    $fatal(1, "tb_fin_rx: timeout");
  end

endmodule
