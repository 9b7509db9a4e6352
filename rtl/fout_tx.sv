// Feature output: a 32-entry FIFO of result words and the fout_ port register.
// Every word of node 3 to 7 enters the FIFO, and the head moves into the port
// register whenever that is empty or being taken. out_room tells the array that
// a whole tile still fits, counting the words of tiles that were issued but
// have not arrived yet. Every word of any node ends one such pending word.
module fout_tx (
  input  logic        clk,
  input  logic        rst_n,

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

  localparam int unsigned DEPTH = 32;
  localparam int unsigned POINTER_BITS = $clog2(DEPTH);
  localparam int unsigned TILE_WORDS = 16;
  localparam logic [POINTER_BITS+1:0] ROOM_LIMIT = (POINTER_BITS+2)'(DEPTH - TILE_WORDS);

  // FIFO
  logic                    word_keep;
  logic [82:0]             fifo_entry [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   fifo_count;
  logic [POINTER_BITS:0]   fifo_count_next;
  logic                    port_load;

  assign word_keep = out_valid && (out_node >= 3'd3);

  always_ff @(posedge clk) begin
    if (word_keep) begin
      fifo_entry[write_pointer] <= {out_row_last, out_node, out_row, out_pixel, out_og, out_data};
    end
  end

  assign fifo_count_next = fifo_count + word_keep - port_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
    end else begin
      if (word_keep) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (port_load) begin
        read_pointer <= read_pointer + 1'b1;
      end
      fifo_count <= fifo_count_next;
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
  // before the first beat; the data needs no reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fout_tlast <= 1'b0;
      fout_tuser <= '0;
    end else if (port_load) begin
      {fout_tlast, fout_tuser} <= fifo_entry[read_pointer][82:64];
    end
  end

  always_ff @(posedge clk) begin
    if (port_load) begin
      fout_tdata <= fifo_entry[read_pointer][63:0];
    end
  end

  // Room for one more tile
  logic [POINTER_BITS:0] pending;
  logic [POINTER_BITS:0] pending_next;
  logic [POINTER_BITS:0] issued_words;
  logic [POINTER_BITS+1:0] words_claimed;

  assign issued_words = out_issue ? {1'b0, out_issue_words} : '0;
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
