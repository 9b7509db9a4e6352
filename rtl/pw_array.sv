// Pointwise array. The depthwise output of one input group (16 channels of up
// to 16 pixels) is collected into one of two block buffers. For each block the
// array runs eight weight tiles of 16 inputs by 8 outputs, one per output
// group, and holds each tile for 16 cycles while the pixels stream through one
// a cycle and the next tile is read from the node's weight SRAM. The lane
// sums are accumulated over the four input groups in psum_buf, and the last
// input group goes on to requant, which gives one result word a cycle.
module pw_array
  import bifpn_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,

  output logic                   blk_free,
  input  logic                   dw_valid,
  input  logic [15:0]            dw_data,
  input  logic [3:0]             dw_pixel,
  input  logic [3:0]             dw_channel,
  input  logic                   dw_block_last,
  input  logic [2:0]             seg_node,
  input  logic [5:0]             seg_row,
  input  logic [1:0]             seg_index,
  input  logic [4:0]             seg_pixels,
  input  logic                   seg_row_last,

  output logic                   pw_en,
  output logic [2:0]             pw_node,
  output logic [8:0]             pw_addr,
  input  logic [63:0]            pw_rdata,

  output logic                   bias_en,
  output logic [9:0]             bias_addr,
  input  logic [63:0]            bias_rdata,
  input  logic [7:0][15:0]       scale,
  input  logic [7:0][4:0]        shift,

  output logic                   out_valid,
  output logic [63:0]            out_data,
  output logic [2:0]             out_node,
  output logic [5:0]             out_row,
  output logic [5:0]             out_pixel,
  output logic [2:0]             out_og,
  output logic                   out_row_last,
  output logic                   out_issue,
  output logic [4:0]             out_issue_words,
  input  logic                   out_room,
  output logic                   array_idle,

  input  logic                   bist_en,
  input  logic                   bist_men,
  input  logic                   bist_we,
  input  logic [9:0]             bist_addr,
  input  logic                   bist_data,
  input  logic                   bist_cmp,
  output logic                   bist_err
);

  typedef struct packed {
    logic [1:0] ig;
    logic [2:0] node;
    logic [5:0] row;
    logic [1:0] index;
    logic [4:0] pixels;
    logic       row_last;
  } block_tag_t;

  typedef struct packed {
    logic       buffer;
    logic       half;
    logic [2:0] og;
    block_tag_t block;
  } tile_t;

  typedef struct packed {
    logic       start;
    logic       row_last;
  } pixel_flags_t;

  typedef struct packed {
    logic         first;
    logic         last;
    logic         half;
    logic [2:0]   og;
    logic [3:0]   pixel;
    pixel_flags_t flags;
  } token_t;

  typedef struct packed {
    logic [2:0] node;
    logic [5:0] row;
    logic [1:0] index;
    logic [2:0] og;
  } out_tile_t;

  // Input register
  logic        in_valid;
  logic [15:0] in_data;
  logic [3:0]  in_pixel;
  logic [2:0]  in_pair;
  logic        in_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= dw_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= dw_data;
    in_pixel <= dw_pixel;
    in_pair <= dw_channel[3:1];
    in_last <= dw_block_last;
  end

  // Block fill state
  logic             fill_sel;
  logic [1:0]       fill_ig;
  logic             filling;
  logic [1:0]       full;
  logic [1:0]       release_block;
  logic             block_end;
  logic             fill_sel_next;
  logic             filling_next;
  logic [1:0]       full_next;
  logic             tag_sel;
  logic [1:0]       tag_ig;
  block_tag_t       block_tag [2];

  assign block_end = in_valid && in_last;
  assign fill_sel_next = fill_sel ^ block_end;
  assign filling_next = in_valid ? !in_last : filling;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (block_end && fill_sel == 1'(b)) begin
        full_next[b] = 1'b1;
      end else if (release_block[b]) begin
        full_next[b] = 1'b0;
      end else begin
        full_next[b] = full[b];
      end
    end
  end

  // A block may start in any cycle where the buffer after the one being
  // filled is free. The flag is computed from the next state, so it is
  // registered without a cycle of delay.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_sel <= 1'b0;
      fill_ig <= 2'd0;
      filling <= 1'b0;
      full <= 2'b00;
      blk_free <= 1'b1;
    end else begin
      fill_sel <= fill_sel_next;
      filling <= filling_next;
      full <= full_next;
      if (block_end) begin
        fill_ig <= fill_ig + 2'd1;
      end
      blk_free <= (filling_next || dw_valid) ? !full_next[!fill_sel_next] : !full_next[fill_sel_next];
    end
  end

  // The segment fields are valid on every beat and are taken one cycle ahead
  // of the data register, so that the first weight tile can be fetched while
  // the block fills. When the data register holds the last beat of the
  // previous block, the beat belongs to the other buffer and the next group.
  assign tag_sel = fill_sel_next;
  assign tag_ig = fill_ig + 2'(block_end);

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (dw_valid && tag_sel == 1'(b)) begin
        block_tag[b].ig <= tag_ig;
        block_tag[b].node <= seg_node;
        block_tag[b].row <= seg_row;
        block_tag[b].index <= seg_index;
        block_tag[b].pixels <= seg_pixels;
        block_tag[b].row_last <= seg_row_last;
      end
    end
  end

  // Block buffers
  logic [7:0][15:0] block_word [2][16];

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    for (genvar px = 0; px < 16; px++) begin : g_pixel
      for (genvar pair = 0; pair < 8; pair++) begin : g_pair
        logic        write;
        logic        gated_clk;
        logic [15:0] value;

        assign write = in_valid && fill_sel == b && in_pixel == px && in_pair == pair;

        clock_gate u_gate (
          .clk         (clk),
          .enable      (write),
          .test_enable (test_mode),
          .gated_clk   (gated_clk)
        );

        always_ff @(posedge gated_clk) begin
          value <= in_data;
        end

        assign block_word[b][px][pair] = value;
      end
    end
  end

  // Tile launch
  // A tile may be launched once its block has begun to arrive. Its last
  // weight read waits until the block is complete and, for an output tile,
  // until there is room, so the pixels are never read before they are written.
  logic       launch_sel;
  logic [2:0] launch_og;
  logic       half;
  block_tag_t launch_block;
  logic [1:0] block_open;
  logic       needs_room;
  logic       block_ready;
  logic       fetch_last;
  logic       fetch_hold;
  logic       fetch_free;
  logic       launch;
  tile_t      launch_tile;

  logic       fetch_valid;
  logic [3:0] fetch_count;
  logic       fetch_buffer;
  logic       fetch_half;
  logic [2:0] fetch_og;
  tile_t      fetch_tile;

  for (genvar b = 0; b < 2; b++) begin : g_open
    assign block_open[b] = full[b] || (fill_sel == b && (filling || in_valid));
  end

  assign launch_block = block_tag[launch_sel];

  // The tile being fetched reads its block fields from block_tag. A buffer
  // takes no beat, and so no new tag, before its og 7 tile starts, and that
  // tile has been fetched by then.
  always_comb begin
    fetch_tile.buffer = fetch_buffer;
    fetch_tile.half = fetch_half;
    fetch_tile.og = fetch_og;
    fetch_tile.block = block_tag[fetch_buffer];
  end
  assign needs_room = fetch_tile.block.ig == 2'd3 && fetch_tile.block.node >= 3'(NODE_P3_OUT);

  // Output tiles of the pooled nodes (3 to 6) are issued only in even cycles.
  // The resampler reads a pool word with the even pixel of each pair and
  // writes it back five cycles later, so it needs its pairs on one cycle
  // parity; a pause of an odd number of cycles between two tiles would put a
  // write onto the next tile's read.
  logic       needs_phase;
  logic       output_phase;

  assign needs_phase = needs_room && fetch_tile.block.node <= 3'd6;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_phase <= 1'b0;
    end else begin
      output_phase <= !output_phase;
    end
  end
  assign block_ready = full[fetch_tile.buffer] || (block_end && fill_sel == fetch_tile.buffer);
  // Every output tile is issued, so that fout_tx can count its words in, but
  // only tiles of nodes 3 to 7 wait for room.
  assign fetch_last = fetch_valid && fetch_count == 4'd15;
  assign fetch_hold = fetch_last && !(block_ready && (!needs_room || out_room) && (!needs_phase || !output_phase));
  assign fetch_free = !fetch_valid || (fetch_last && !fetch_hold);
  assign launch = fetch_free && block_open[launch_sel];

  always_comb begin
    launch_tile.buffer = launch_sel;
    launch_tile.og = launch_og;
    launch_tile.block = launch_block;
    launch_tile.half = (launch_block.ig == 2'd0 && launch_og == 3'd0) ? !half : half;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      launch_sel <= 1'b0;
      launch_og <= 3'd0;
      half <= 1'b0;
      fetch_valid <= 1'b0;
      fetch_count <= 4'd0;
      out_issue <= 1'b0;
    end else begin
      out_issue <= fetch_last && !fetch_hold && fetch_tile.block.ig == 2'd3;
      if (launch) begin
        launch_og <= launch_og + 3'd1;
        half <= launch_tile.half;
        if (launch_og == 3'd7) begin
          launch_sel <= !launch_sel;
        end
        fetch_valid <= 1'b1;
        fetch_count <= 4'd0;
      end else if (fetch_valid && !fetch_hold) begin
        fetch_count <= fetch_count + 4'd1;
        if (fetch_count == 4'd15) begin
          fetch_valid <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      fetch_buffer <= launch_tile.buffer;
      fetch_half <= launch_tile.half;
      fetch_og <= launch_tile.og;
    end
    if (fetch_last) begin
      out_issue_words <= fetch_tile.block.pixels;
    end
  end

  // Weight reads
  assign pw_en = fetch_valid && !fetch_hold;
  assign pw_node = fetch_tile.block.node;
  assign pw_addr = {fetch_tile.block.ig, fetch_tile.og, fetch_count};

  logic       word_valid_1;
  logic       word_valid_2;
  logic [3:0] word_index_1;
  logic [3:0] word_index_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid_1 <= 1'b0;
      word_valid_2 <= 1'b0;
    end else begin
      word_valid_1 <= pw_en;
      word_valid_2 <= word_valid_1;
    end
  end

  always_ff @(posedge clk) begin
    word_index_1 <= fetch_count;
    word_index_2 <= word_index_1;
  end

  // Wait and compute stages
  logic       wait_valid;
  tile_t      wait_tile;
  logic       compute_valid;
  logic [3:0] compute_count;
  tile_t      compute_tile;
  logic       tile_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_valid <= 1'b0;
      compute_valid <= 1'b0;
      compute_count <= 4'd0;
    end else begin
      wait_valid <= fetch_last && !fetch_hold;
      if (wait_valid) begin
        compute_valid <= 1'b1;
        compute_count <= 4'd0;
      end else if (compute_valid) begin
        compute_count <= compute_count + 4'd1;
        if (compute_count == 4'd15) begin
          compute_valid <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_last) begin
      wait_tile <= fetch_tile;
    end
    if (wait_valid) begin
      compute_tile <= wait_tile;
    end
  end

  assign tile_load = compute_valid && compute_count == 4'd0;

  // A buffer is released when its last tile starts. The next block's beat for
  // pixel p lands at the earliest two cycles later plus four per pixel, after
  // that tile has selected pixel p.
  for (genvar b = 0; b < 2; b++) begin : g_release
    assign release_block[b] = tile_load && compute_tile.og == 3'd7 && compute_tile.buffer == b;
  end

  // Weight tiles
  // Words 0 to 14 wait in the next tile. Word 15 arrives in the cycle the
  // tile is taken over, so it goes straight into the current tile.
  logic [63:0] tile_word [16];

  for (genvar k = 0; k < 16; k++) begin : g_tile
    logic        current_clk;
    logic [63:0] current;

    if (k < 15) begin : g_next
      logic        next_clk;
      logic [63:0] next;

      clock_gate u_next_gate (
        .clk         (clk),
        .enable      (word_valid_2 && word_index_2 == k),
        .test_enable (test_mode),
        .gated_clk   (next_clk)
      );

      always_ff @(posedge next_clk) begin
        next <= pw_rdata;
      end

      always_ff @(posedge current_clk) begin
        current <= next;
      end
    end else begin : g_direct
      always_ff @(posedge current_clk) begin
        current <= pw_rdata;
      end
    end

    clock_gate u_current_gate (
      .clk         (clk),
      .enable      (tile_load),
      .test_enable (test_mode),
      .gated_clk   (current_clk)
    );

    assign tile_word[k] = current;
  end

  // Pixel select
  logic [15:0][7:0] act;
  token_t           token_next;
  logic             token_next_valid;

  always_ff @(posedge clk) begin
    act <= block_word[compute_tile.buffer][compute_count];
  end

  assign token_next_valid = compute_valid && {1'b0, compute_count} < compute_tile.block.pixels;

  always_comb begin
    token_next.first = compute_tile.block.ig == 2'd0;
    token_next.last = compute_tile.block.ig == 2'd3;
    token_next.half = compute_tile.half;
    token_next.og = compute_tile.og;
    token_next.pixel = compute_count;
    token_next.flags.start = tile_load;
    token_next.flags.row_last = compute_tile.block.row_last && compute_tile.og == 3'd7
                                && compute_count == 4'(compute_tile.block.pixels - 5'd1);
  end

  // Token pipeline, one stage per cycle behind the pixel select
  // Only the first stage carries the partial-sum address, and psum_buf hands
  // the pixel back with the sum. The tile's node and output fields are copied
  // from compute_tile at stages 3 and 7 of its first pixel, which is safe
  // because tiles start at least 16 cycles apart.
  logic [4:1]         token_valid;
  token_t             token;
  pixel_flags_t [4:2] pixel_flags;
  logic [7:5]         tile_start;
  logic [2:0]         sum_node;
  out_tile_t          out_tile;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_valid <= '0;
    end else begin
      token_valid <= {token_valid[3:1], token_next_valid};
    end
  end

  always_ff @(posedge clk) begin
    token <= token_next;
    pixel_flags[2] <= token.flags;
    pixel_flags[3] <= pixel_flags[2];
    pixel_flags[4] <= pixel_flags[3];
    tile_start[5] <= pixel_flags[4].start;
    tile_start[6] <= tile_start[5];
    tile_start[7] <= tile_start[6];
  end

  always_ff @(posedge clk) begin
    if (pixel_flags[3].start) begin
      sum_node <= compute_tile.block.node;
    end
    if (tile_start[7]) begin
      out_tile.node <= compute_tile.block.node;
      out_tile.row <= compute_tile.block.row;
      out_tile.index <= compute_tile.block.index;
      out_tile.og <= compute_tile.og;
    end
  end

  // Products and lane sums
  logic [PW_OUT-1:0][15:0][7:0] lane_weight;
  logic [PW_OUT-1:0][19:0]      lane_sum;
  logic [PW_OUT-1:0][23:0]      lane_add;

  always_comb begin
    for (int lane = 0; lane < PW_OUT; lane++) begin
      for (int k = 0; k < 16; k++) begin
        lane_weight[lane][k] = tile_word[k][8*lane +: 8];
      end
      lane_add[lane] = 24'($signed(lane_sum[lane]));
    end
  end

  for (genvar lane = 0; lane < PW_OUT; lane++) begin : g_lane
    pw_dot_product u_dot (
      .clk    (clk),
      .weight (lane_weight[lane]),
      .act    (act),
      .sum    (lane_sum[lane])
    );
  end

  // Partial sums
  logic                    sum_valid;
  logic [PW_OUT-1:0][23:0] sum_data;
  logic [7:0]              sum_addr;

  psum_buf #(
    .LANES      (PW_OUT),
    .MIN_REREAD (128)
  ) u_psum_buf (
    .clk       (clk),
    .rst_n     (rst_n),
    .req_valid (token_valid[1]),
    .req_first (token.first),
    .req_last  (token.last),
    .req_addr  ({token.half, token.og, token.pixel}),
    .add_data  (lane_add),
    .sum_valid (sum_valid),
    .sum_data  (sum_data),
    .sum_addr  (sum_addr),
    .test_mode (test_mode),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_data (bist_data),
    .bist_cmp  (bist_cmp),
    .bist_err  (bist_err)
  );

  // Bias of the output group
  // Both words are read in the first two cycles of a last-group tile and the
  // second lands in the cycle before the tile's first sum reaches requant.
  logic                    bias_valid_1;
  logic                    bias_valid_2;
  logic                    bias_high;
  logic                    bias_high_1;
  logic                    bias_high_2;
  logic [63:0]             bias_low;
  logic [PW_OUT-1:0][15:0] bias;
  logic                    bias_low_clk;
  logic                    bias_clk;
  logic                    bias_request;
  logic                    bias_request_high;
  tile_t                   bias_tile;

  assign bias_request = (wait_valid && wait_tile.block.ig == 2'd3)
                        || (tile_load && compute_tile.block.ig == 2'd3);
  assign bias_request_high = !wait_valid;
  assign bias_tile = wait_valid ? wait_tile : compute_tile;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bias_en <= 1'b0;
      bias_valid_1 <= 1'b0;
      bias_valid_2 <= 1'b0;
    end else begin
      bias_en <= bias_request;
      bias_valid_1 <= bias_en;
      bias_valid_2 <= bias_valid_1;
    end
  end

  always_ff @(posedge clk) begin
    bias_addr[9] <= bias_tile.block.node[2];
    bias_addr[8:0] <= 9'd288 + {3'd0, bias_tile.block.node[1:0], bias_tile.og, bias_request_high};
    bias_high <= bias_request_high;
    bias_high_1 <= bias_high;
    bias_high_2 <= bias_high_1;
  end

  clock_gate u_bias_low_gate (
    .clk         (clk),
    .enable      (bias_valid_2 && !bias_high_2),
    .test_enable (test_mode),
    .gated_clk   (bias_low_clk)
  );

  clock_gate u_bias_gate (
    .clk         (clk),
    .enable      (bias_valid_2 && bias_high_2),
    .test_enable (test_mode),
    .gated_clk   (bias_clk)
  );

  always_ff @(posedge bias_low_clk) begin
    bias_low <= bias_rdata;
  end

  always_ff @(posedge bias_clk) begin
    bias <= {bias_rdata, bias_low};
  end

  // Requantization
  localparam int unsigned TAG_BITS = 5;

  logic [TAG_BITS-1:0]    requant_in_tag;
  logic [TAG_BITS-1:0]    requant_out_tag;
  logic [PW_OUT-1:0][7:0] requant_data;
  logic                   requant_busy;

  assign requant_in_tag = {sum_addr[3:0], pixel_flags[4].row_last};

  requant #(
    .LANES    (PW_OUT),
    .TAG_BITS (TAG_BITS)
  ) u_requant (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (sum_valid),
    .in_sum    (sum_data),
    .in_bias   (bias),
    .in_scale  (scale[sum_node]),
    .in_shift  (shift[sum_node]),
    .in_tag    (requant_in_tag),
    .out_valid (out_valid),
    .out_data  (requant_data),
    .out_tag   (requant_out_tag),
    .busy      (requant_busy)
  );

  assign out_data = requant_data;
  assign out_node = out_tile.node;
  assign out_row = out_tile.row;
  assign out_pixel = {out_tile.index, requant_out_tag[4:1]};
  assign out_og = out_tile.og;
  assign out_row_last = requant_out_tag[0];

  // Idle
  assign array_idle = !in_valid && !filling && full == 2'b00 && !fetch_valid && !wait_valid
                      && !compute_valid && token_valid == '0 && !requant_busy;

  // Checks
  block_overrun : assert property (@(posedge clk) disable iff (!rst_n) !(in_valid && full[fill_sel]))
    else $error("pw_array: depthwise beat into a full block buffer");

  word_fifteen_late : assert property (@(posedge clk) disable iff (!rst_n)
                                       !tile_load || (word_valid_2 && word_index_2 == 4'd15))
    else $error("pw_array: tile taken over without its last weight word");

  bias_late : assert property (@(posedge clk) disable iff (!rst_n)
                               !(sum_valid && sum_addr[3:0] == 4'd0) || $past(bias_valid_2 && bias_high_2))
    else $error("pw_array: output tile without its bias");

  block_reread : assert property (@(posedge clk) disable iff (!rst_n)
                                  !(in_valid && compute_valid && compute_tile.buffer == fill_sel
                                    && in_pixel > compute_count))
    else $error("pw_array: block buffer entry overwritten before its tile read it");

  block_incomplete : assert property (@(posedge clk) disable iff (!rst_n)
                                      !tile_load || full[compute_tile.buffer])
    else $error("pw_array: tile started on an incomplete block");

  issue_without_room : assert property (@(posedge clk) disable iff (!rst_n)
                                        !(out_issue && wait_tile.block.node >= 3'(NODE_P3_OUT)) || $past(out_room))
    else $error("pw_array: output tile issued without room");

  tile_overlap : assert property (@(posedge clk) disable iff (!rst_n)
                                  !(wait_valid && compute_valid && compute_count != 4'd15))
    else $error("pw_array: tile started before the previous one ran its 16 cycles");

  sum_tag : assert property (@(posedge clk) disable iff (!rst_n)
                             sum_valid == (token_valid[4] && $past(token.last, 3)))
    else $error("pw_array: partial-sum result out of step with its tag");

endmodule
