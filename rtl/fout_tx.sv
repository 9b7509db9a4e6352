// Feature output: a FIFO of the result words of nodes 3 to 7 and the fout_
// port register. out_room tells the array that a whole tile still fits,
// counting the words of issued tiles of any node that have not arrived yet.
// Each entry keeps the data and two flags of its word, and the tag of a tile
// is kept once in a small tile FIFO. The port register takes that tag with a
// tile's first word and counts the pixel up for the words after it.
module fout_tx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        out_valid,
  input  logic [63:0] out_data,
  input  logic [2:0]  out_node,
  input  logic [5:0]  out_row,
  input  logic [5:0]  out_pixel,
  input  logic [2:0]  out_og,
  input  logic        out_row_last,
  input  logic        out_issue,
  input  logic [4:0]  out_issue_words,
  output logic        out_room,

  output logic [63:0] fout_tdata,
  output logic        fout_tvalid,
  input  logic        fout_tready,
  output logic        fout_tlast,
  output logic [17:0] fout_tuser,

  output logic        empty
);

  // Back-to-back tiles of 16 words find 12 words held or still to come when
  // out_room is taken, so 28 entries keep them from waiting.
  localparam int unsigned DEPTH = 28;
  localparam int unsigned POINTER_BITS = $clog2(DEPTH);
  localparam int unsigned TILE_WORDS = 16;
  localparam logic [POINTER_BITS+1:0] ROOM_LIMIT = (POINTER_BITS+2)'(DEPTH - TILE_WORDS);

  // A tile has at least 4 words. A tile is issued only while at most 12 words
  // are held or on the way, and those start at most 3 tiles, so no more than
  // 4 tags are ever waiting for their first word to reach the port.
  localparam int unsigned TILE_DEPTH = (DEPTH - TILE_WORDS) / 4 + 1;
  localparam int unsigned TILE_POINTER_BITS = $clog2(TILE_DEPTH);

  // Word FIFO
  logic                    word_keep;
  logic                    word_first;
  logic [DEPTH-1:0][65:0]  entry_words;
  logic [DEPTH-1:0]        read_select;
  logic [65:0]             head_word;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_pointer_next;
  logic [POINTER_BITS:0]   fifo_count;
  logic [POINTER_BITS:0]   count_kept;
  logic [POINTER_BITS:0]   fifo_count_next;
  logic                    port_load;
  logic                    head_first;
  logic                    head_last;
  logic [63:0]             head_data;

  assign word_keep = out_valid && (out_node >= 3'd3);
  assign word_first = out_pixel[3:0] == 4'd0;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (word_keep && write_pointer == POINTER_BITS'(entry)),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    logic [65:0] word;

    always_ff @(posedge entry_clk) begin
      word <= {word_first, out_row_last, out_data};
    end

    assign entry_words[entry] = word;
  end

  // The read position is kept one-hot, so the output multiplexer is an AND-OR
  // of registered selects with no pointer decode ahead of it.
  always_comb begin
    head_word = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      head_word = head_word | (entry_words[entry] & {66{read_select[entry]}});
    end
  end

  assign {head_first, head_last, head_data} = head_word;

  assign write_pointer_next = (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0
                              : write_pointer + 1'b1;

  // fout_tready comes late, so it only selects between two counts.
  assign count_kept = fifo_count + word_keep;
  assign fifo_count_next = port_load ? count_kept - 1'b1 : count_kept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_select <= DEPTH'(1);
      fifo_count <= '0;
    end else begin
      if (word_keep) begin
        write_pointer <= write_pointer_next;
      end
      if (port_load) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      fifo_count <= fifo_count_next;
    end
  end

  // Tile FIFO
  logic                         tile_write;
  logic                         tile_read;
  logic [TILE_DEPTH-1:0][13:0]  tile_words;
  logic [TILE_POINTER_BITS-1:0] tile_write_pointer;
  logic [TILE_POINTER_BITS-1:0] tile_read_pointer;
  logic [2:0]                   head_node;
  logic [5:0]                   head_row;
  logic [1:0]                   head_segment;
  logic [2:0]                   head_og;

  assign tile_write = word_keep && word_first;
  assign tile_read = port_load && head_first;

  for (genvar entry = 0; entry < TILE_DEPTH; entry++) begin : g_tile
    logic entry_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (tile_write && tile_write_pointer == TILE_POINTER_BITS'(entry)),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    logic [13:0] tag;

    always_ff @(posedge entry_clk) begin
      tag <= {out_node, out_row, out_pixel[5:4], out_og};
    end

    assign tile_words[entry] = tag;
  end

  assign {head_node, head_row, head_segment, head_og} = tile_words[tile_read_pointer];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_write_pointer <= '0;
      tile_read_pointer <= '0;
    end else begin
      if (tile_write) begin
        tile_write_pointer <= (tile_write_pointer == TILE_POINTER_BITS'(TILE_DEPTH - 1)) ? '0
                              : tile_write_pointer + 1'b1;
      end
      if (tile_read) begin
        tile_read_pointer <= (tile_read_pointer == TILE_POINTER_BITS'(TILE_DEPTH - 1)) ? '0
                             : tile_read_pointer + 1'b1;
      end
    end
  end

  // Port register
  logic port_valid_next;

  assign port_load = (!fout_tvalid || fout_tready) && (fifo_count != '0);
  assign port_valid_next = port_load || (fout_tvalid && !fout_tready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fout_tvalid <= 1'b0;
    end else begin
      fout_tvalid <= port_valid_next;
    end
  end

  // The tag and last flag are reset so that no control output is unknown
  // before the first beat; the data needs no reset. The array sends the words
  // of a tile back to back in pixel order, so a word that does not start a
  // tile takes the tag of the beat before it with the pixel one higher.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fout_tlast <= 1'b0;
      fout_tuser <= '0;
    end else if (port_load) begin
      fout_tlast <= head_last;
      if (head_first) begin
        fout_tuser <= {head_node, head_row, head_segment, 4'd0, head_og};
      end else begin
        fout_tuser[6:3] <= fout_tuser[6:3] + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (port_load) begin
      fout_tdata <= head_data;
    end
  end

  // Room for one more tile
  logic [POINTER_BITS:0]   pending;
  logic [POINTER_BITS:0]   pending_next;
  logic [POINTER_BITS:0]   issued_words;
  logic [POINTER_BITS+1:0] words_claimed;

  assign issued_words = out_issue ? (POINTER_BITS+1)'(out_issue_words) : '0;
  assign pending_next = pending + issued_words - out_valid;

  // The word leaving for fout_ in this cycle is not subtracted, which keeps
  // fout_tready out of this sum at the cost of one entry for one cycle.
  assign words_claimed = fifo_count + word_keep + pending_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
      out_room <= 1'b1;
      empty <= 1'b1;
    end else begin
      pending <= pending_next;
      out_room <= (words_claimed <= ROOM_LIMIT);
      empty <= (fifo_count == '0) && !word_keep && (pending_next == '0) && !fout_tvalid;
    end
  end

endmodule
