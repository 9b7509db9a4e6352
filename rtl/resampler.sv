// Store side of the line buffers (u_lb_sram[2..5]). The array's top-down
// results are written into their row slot as they come, and the bottom-up
// results are max-pooled in place into the pool row of the next coarser level:
// a horizontal pair is reduced in a register, then an even finer row writes
// the coarser word and an odd one reads it, takes the maximum and writes it
// back. The array's accesses are never delayed; the fusion side's reads of
// x1 and x2 (upsampled top-down rows, top-down rows, pool rows, P7_in) and the
// P7_in writes are granted only in cycles that the array leaves free.
module resampler (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             out_valid,
  input  logic [63:0]      out_data,
  input  logic [2:0]       out_node,
  input  logic [5:0]       out_row,
  input  logic [5:0]       out_pixel,
  input  logic [2:0]       out_og,

  input  logic             read_valid,
  input  logic [2:0]       read_node,
  input  logic             read_second,
  input  logic [5:0]       read_row,
  input  logic [2:0]       read_group,
  input  logic [5:0]       read_column,
  output logic             read_grant,
  output logic [1:0]       read_macro,

  input  logic             load_valid,
  input  logic [1:0]       load_row,
  input  logic [4:0]       load_beat,
  input  logic [63:0]      load_data,
  output logic             load_grant,

  output logic [3:0]       store_en,
  output logic [3:0]       store_we,
  output logic [3:0][8:0]  store_addr,
  output logic [3:0][63:0] store_wdata,
  input  logic [3:0][63:0] store_rdata,

  output logic [2:0]       td_row_done,
  output logic [3:0]       pool_row_done,
  output logic             idle
);

  // Stores
  localparam logic [2:0] STORE_TD0   = 3'd0;
  localparam logic [2:0] STORE_TD1   = 3'd1;
  localparam logic [2:0] STORE_TD2   = 3'd2;
  localparam logic [2:0] STORE_POOL4 = 3'd3;
  localparam logic [2:0] STORE_POOL5 = 3'd4;
  localparam logic [2:0] STORE_POOL6 = 3'd5;
  localparam logic [2:0] STORE_POOL7 = 3'd6;
  localparam logic [2:0] STORE_P7IN  = 3'd7;

  typedef struct packed {
    logic [1:0] macro;
    logic [8:0] addr;
  } place_t;

  function automatic logic [1:0] mod3(input logic [5:0] value);
    logic [1:0] rest;
    rest = 2'd0;
    for (int bit_index = 5; bit_index >= 0; bit_index--) begin
      case ({rest, value[bit_index]})
        3'b000: rest = 2'd0;
        3'b001: rest = 2'd1;
        3'b010: rest = 2'd2;
        3'b011: rest = 2'd0;
        3'b100: rest = 2'd1;
        3'b101: rest = 2'd2;
        default: rest = 2'd0;
      endcase
    end
    return rest;
  endfunction

  // Macro 0..3 is u_lb_sram[2..5]; see the line-buffer map in doc/front_end.rst
  function automatic place_t store_place(input logic [2:0] store, input logic [5:0] row,
                                         input logic [2:0] group, input logic [5:0] column);
    place_t place;
    case (store)
      STORE_TD0: begin
        place.macro = 2'd3;
        place.addr = 9'd128 + {1'b0, row[1:0], 6'd0} + {3'd0, group, column[2:0]};
      end
      STORE_TD1: begin
        place.macro = 2'd2;
        place.addr = {mod3(row), 7'd0} + {2'd0, group, column[3:0]};
      end
      STORE_TD2: begin
        place.macro = 2'd0;
        place.addr = {row[0], 8'd0} + {1'b0, group, column[4:0]};
      end
      STORE_POOL4: begin
        place.macro = 2'd1;
        place.addr = {row[0], 8'd0} + {1'b0, group, column[4:0]};
      end
      STORE_POOL5: begin
        place.macro = 2'd3;
        place.addr = {2'd0, group, column[3:0]};
      end
      STORE_POOL6: begin
        place.macro = 2'd2;
        place.addr = 9'd384 + {3'd0, group, column[2:0]};
      end
      STORE_POOL7: begin
        place.macro = 2'd2;
        place.addr = 9'd448 + {4'd0, group, column[1:0]};
      end
      default: begin
        place.macro = 2'd3;
        place.addr = 9'd384 + {2'd0, row[1:0], group, column[1:0]};
      end
    endcase
    return place;
  endfunction

  // Row width of a node in pixels, as log2
  function automatic logic [2:0] width_log2(input logic [2:0] node);
    case (node)
      3'd0: return 3'd3;
      3'd1: return 3'd4;
      3'd2: return 3'd5;
      3'd3: return 3'd6;
      3'd4: return 3'd5;
      3'd5: return 3'd4;
      3'd6: return 3'd3;
      default: return 3'd2;
    endcase
  endfunction

  // Array words
  logic       take_td;
  logic       take_pool;
  logic       pair_first;
  logic       row_end;
  place_t     td_place;
  place_t     pool_place;

  assign take_td = out_valid && out_node <= 3'd2;
  assign take_pool = out_valid && out_node >= 3'd3 && out_node <= 3'd6;
  assign pair_first = !out_pixel[0];
  assign row_end = out_og == 3'd7 && out_pixel == 6'((7'd1 << width_log2(out_node)) - 7'd1);
  assign td_place = store_place(out_node, out_row, out_og, out_pixel);
  assign pool_place = store_place(out_node, out_row >> 1, out_og, out_pixel >> 1);

  // Pool pipeline: the read of a pair goes with its even word, the write three
  // cycles later with the read data, so reads and writes of back-to-back pairs
  // take turns.
  logic        even_valid;
  logic [63:0] even_data;
  logic        even_odd_row;
  place_t      even_place;
  logic [2:0]  even_node;

  logic        pair_valid [2:3];
  logic        pair_odd_row [2:3];
  place_t      pair_place [2:3];
  logic        pair_row_end [2:3];
  logic [2:0]  pair_node [2:3];
  logic [63:0] pair_max [2:3];
  logic [63:0] pool_word;

  function automatic logic [63:0] max8(input logic [63:0] a, input logic [63:0] b);
    logic [63:0] result;
    for (int lane = 0; lane < 8; lane++) begin
      result[8*lane +: 8] = ($signed(a[8*lane +: 8]) > $signed(b[8*lane +: 8])) ? a[8*lane +: 8] : b[8*lane +: 8];
    end
    return result;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_valid <= 1'b0;
      pair_valid[2] <= 1'b0;
      pair_valid[3] <= 1'b0;
    end else begin
      even_valid <= take_pool && pair_first;
      pair_valid[2] <= even_valid && take_pool && !pair_first;
      pair_valid[3] <= pair_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    even_data <= out_data;
    even_odd_row <= out_row[0];
    even_place <= pool_place;
    even_node <= out_node;

    pair_max[2] <= max8(even_data, out_data);
    pair_odd_row[2] <= even_odd_row;
    pair_place[2] <= even_place;
    pair_node[2] <= even_node;
    pair_row_end[2] <= row_end;
    pair_odd_row[3] <= pair_odd_row[2];
    pair_place[3] <= pair_place[2];
    pair_node[3] <= pair_node[2];
    pair_row_end[3] <= pair_row_end[2];
    pair_max[3] <= pair_max[2];
  end

  assign pool_word = pair_odd_row[3] ? max8(pair_max[3], store_rdata[pair_place[3].macro]) : pair_max[3];

  // Requests of this cycle
  logic        pool_read;
  logic        pool_write;
  logic [3:0]  array_use;
  place_t      read_place;
  logic [2:0]  read_store;
  place_t      load_place;

  assign pool_read = take_pool && pair_first && out_row[0];
  assign pool_write = pair_valid[3];

  always_comb begin
    array_use = '0;
    if (take_td) begin
      array_use[td_place.macro] = 1'b1;
    end
    if (pool_read) begin
      array_use[pool_place.macro] = 1'b1;
    end
    if (pool_write) begin
      array_use[pair_place[3].macro] = 1'b1;
    end
  end

  always_comb begin
    case (read_node)
      3'd0: read_store = STORE_P7IN;
      3'd1: read_store = STORE_TD0;
      3'd2: read_store = STORE_TD1;
      3'd3: read_store = STORE_TD2;
      3'd4: read_store = read_second ? STORE_POOL4 : STORE_TD2;
      3'd5: read_store = read_second ? STORE_POOL5 : STORE_TD1;
      3'd6: read_store = read_second ? STORE_POOL6 : STORE_TD0;
      default: read_store = read_second ? STORE_POOL7 : STORE_P7IN;
    endcase
  end

  // Top-down nodes read the coarser row j/2 at column c/2
  always_comb begin
    if (read_node <= 3'd3) begin
      read_place = store_place(read_store, read_row >> 1, read_group, read_column >> 1);
    end else begin
      read_place = store_place(read_store, read_row, read_group, read_column);
    end
  end

  assign load_place = store_place(STORE_P7IN, {4'd0, load_row}, load_beat[4:2], {4'd0, load_beat[1:0]});
  assign read_macro = read_place.macro;
  assign read_grant = read_valid && !array_use[read_place.macro];
  assign load_grant = load_valid && !array_use[load_place.macro];

  // Macro request registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_en <= '0;
    end else begin
      for (int macro = 0; macro < 4; macro++) begin
        store_en[macro] <= array_use[macro]
                           || (read_grant && read_place.macro == 2'(macro))
                           || (load_grant && load_place.macro == 2'(macro));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int macro = 0; macro < 4; macro++) begin
      if (take_td && td_place.macro == 2'(macro)) begin
        store_we[macro] <= 1'b1;
        store_addr[macro] <= td_place.addr;
        store_wdata[macro] <= out_data;
      end else if (pool_read && pool_place.macro == 2'(macro)) begin
        store_we[macro] <= 1'b0;
        store_addr[macro] <= pool_place.addr;
      end else if (pool_write && pair_place[3].macro == 2'(macro)) begin
        store_we[macro] <= 1'b1;
        store_addr[macro] <= pair_place[3].addr;
        store_wdata[macro] <= pool_word;
      end else if (load_grant && load_place.macro == 2'(macro)) begin
        store_we[macro] <= 1'b1;
        store_addr[macro] <= load_place.addr;
        store_wdata[macro] <= load_data;
      end else begin
        store_we[macro] <= 1'b0;
        store_addr[macro] <= read_place.addr;
      end
    end
  end

  // Rows complete once their last word is written
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      td_row_done <= '0;
      pool_row_done <= '0;
    end else begin
      for (int node = 0; node < 3; node++) begin
        td_row_done[node] <= take_td && row_end && out_node == 3'(node);
      end
      for (int node = 3; node < 7; node++) begin
        pool_row_done[node-3] <= pool_write && pair_row_end[3] && pair_node[3] == 3'(node);
      end
    end
  end

  assign idle = !out_valid && !even_valid && !pair_valid[2] && !pair_valid[3];

  // Checks
  // The td and pool words of one burst go to different macros or cycles, and
  // pairs never overlap, so the array side alone never needs a macro twice.
  logic [1:0] write_macro;
  logic       array_single_ok;

  assign write_macro = pair_place[3].macro;
  assign array_single_ok = !(take_td && pool_read && td_place.macro == pool_place.macro)
                           && !(take_td && pool_write && td_place.macro == write_macro)
                           && !(pool_read && pool_write && pool_place.macro == write_macro);

  array_single_access_a: assert property (@(posedge clk) disable iff (!rst_n)
    array_single_ok);
  pair_in_order_a: assert property (@(posedge clk) disable iff (!rst_n)
    !(take_pool && !pair_first) || even_valid);
  read_not_with_load_a: assert property (@(posedge clk) disable iff (!rst_n)
    !(read_grant && load_grant && read_place.macro == load_place.macro));

endmodule
