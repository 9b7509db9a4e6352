// Depthwise 3 x 3 convolution over a 3-column window of 8 channels, two channels a cycle.
// Every push shifts a column in at the right. After a push with push_emit the 4 pairs
// are read in the next 4 cycles: pair 0 from the window, pairs 1 to 3 from a copy,
// because later pushes may shift the window. The left column is copied with the emit,
// the other two while the window still holds the emit's columns, so no push may
// follow an emit in the next cycle. Weights
// load into a shadow set that replaces the active set at push_group_start, once the
// emit in flight has read its last pair. The first beat leaves DW_LATENCY = 4 cycles
// after the emitting push.
module dw_conv #(
  parameter int TAG_BITS   = 16,
  parameter int DW_LATENCY = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                push_valid,
  input  logic [63:0]         push_top,
  input  logic [63:0]         push_mid,
  input  logic [63:0]         push_bottom,
  input  logic                push_emit,
  input  logic                push_group_start,
  input  logic [TAG_BITS-1:0] push_tag,
  input  logic                kw_valid,
  input  logic [3:0]          kw_tap,
  input  logic [63:0]         kw_data,
  input  logic [3:0]          ds,
  output logic                dw_valid,
  output logic [15:0]         dw_data,
  output logic [1:0]          dw_pair,
  output logic [TAG_BITS-1:0] dw_tag
);

  // Capture, products, accumulate, shift
  localparam int PIPE_DEPTH = 4;

  if (DW_LATENCY != PIPE_DEPTH) begin : g_latency_check
    $error("DW_LATENCY must be %0d", PIPE_DEPTH);
  end

  logic emit;

  assign emit = push_valid && push_emit;

  // Window, [row][column] with row 0 top and column 0 left
  logic [63:0] window [3][3];
  logic [63:0] push_column [3];

  assign push_column[0] = push_top;
  assign push_column[1] = push_mid;
  assign push_column[2] = push_bottom;

  always_ff @(posedge clk) begin
    if (push_valid) begin
      for (int row = 0; row < 3; row++) begin
        window[row][0] <= window[row][1];
        window[row][1] <= window[row][2];
        window[row][2] <= push_column[row];
      end
    end
  end

  // Pair sequencing
  logic                read_active;
  logic [1:0]          read_pair;
  logic                read_last;
  logic                reads_remain;
  logic [3:0]          hold_ds;
  logic [TAG_BITS-1:0] hold_tag;

  assign read_last    = read_active && (read_pair == 2'd3);
  assign reads_remain = read_active && (read_pair != 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_pair   <= 2'd0;
    end else if (emit) begin
      read_active <= 1'b1;
      read_pair   <= 2'd0;
    end else if (read_active) begin
      read_active <= !read_last;
      read_pair   <= read_pair + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      hold_ds  <= ds;
      hold_tag <= push_tag;
    end
  end

  // Emit copy, shifted down a pair after each read from it. The left column
  // takes pairs 1 to 3 with the emit, so only pair 0 of the window's left column
  // is ever read. The other two take pairs 1 and 2 while pair 0 is read and
  // pair 3 while pair 1 is read, the last cycle before a push can shift them.
  logic [47:0] snapshot_left [3];
  logic [31:0] snapshot [3][1:2];

  always_ff @(posedge clk) begin
    for (int row = 0; row < 3; row++) begin
      if (emit) begin
        snapshot_left[row] <= window[row][1][63:16];
      end else if (read_active && read_pair != 2'd0) begin
        snapshot_left[row] <= snapshot_left[row] >> 16;
      end
      for (int column = 1; column < 3; column++) begin
        if (read_active && read_pair == 2'd0) begin
          snapshot[row][column] <= window[row][column][47:16];
        end else if (read_active && read_pair == 2'd1) begin
          snapshot[row][column] <= {window[row][column][63:48], snapshot[row][column][31:16]};
        end else if (read_active && read_pair == 2'd2) begin
          snapshot[row][column] <= snapshot[row][column] >> 16;
        end
      end
    end
  end

  // Weight sets
  logic [63:0] shadow_taps [9];
  logic [63:0] active_taps [9];
  logic        switch_pending;
  logic        switch_request;
  logic        switch_now;

  assign switch_request = (push_valid && push_group_start) || switch_pending;
  assign switch_now     = switch_request && !reads_remain;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      switch_pending <= 1'b0;
    end else begin
      switch_pending <= switch_request && reads_remain;
    end
  end

  always_ff @(posedge clk) begin
    if (kw_valid) begin
      shadow_taps[kw_tap] <= kw_data;
    end
  end

  always_ff @(posedge clk) begin
    if (switch_now) begin
      active_taps <= shadow_taps;
    end
  end

  // Operands of the current pair
  logic signed [7:0] feature [2][9];
  logic signed [7:0] weight  [2][9];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int row = 0; row < 3; row++) begin
        for (int column = 0; column < 3; column++) begin
          if (read_pair == 2'd0) begin
            feature[lane][3*row+column] = window[row][column][8*lane +: 8];
          end else if (column == 0) begin
            feature[lane][3*row+column] = snapshot_left[row][8*lane +: 8];
          end else begin
            feature[lane][3*row+column] = snapshot[row][column][8*lane +: 8];
          end
        end
      end
      for (int tap = 0; tap < 9; tap++) begin
        weight[lane][tap] = active_taps[tap][16*read_pair + 8*lane +: 8];
      end
    end
  end

  // Row sums of products
  logic signed [16:0] row_next [2][3];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int row = 0; row < 3; row++) begin
        row_next[lane][row] = 17'(feature[lane][3*row] * weight[lane][3*row])
                            + 17'(feature[lane][3*row+1] * weight[lane][3*row+1])
                            + 17'(feature[lane][3*row+2] * weight[lane][3*row+2]);
      end
    end
  end

  logic               s1_valid;
  logic [1:0]         s1_pair;
  logic [3:0]         s1_ds;
  logic signed [16:0] s1_rows [2][3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= read_active;
    end
  end

  always_ff @(posedge clk) begin
    s1_pair <= read_pair;
    s1_ds   <= hold_ds;
    s1_rows <= row_next;
  end

  // Accumulate with the rounding term
  logic signed [18:0] rounding;
  logic signed [18:0] acc_next [2];

  always_comb begin
    if (s1_ds == 4'd0) begin
      rounding = 19'sd0;
    end else begin
      rounding = 19'sd1 <<< (s1_ds - 4'd1);
    end
    for (int lane = 0; lane < 2; lane++) begin
      acc_next[lane] = 19'(s1_rows[lane][0]) + 19'(s1_rows[lane][1]) + 19'(s1_rows[lane][2]) + rounding;
    end
  end

  logic               s2_valid;
  logic [1:0]         s2_pair;
  logic [3:0]         s2_ds;
  logic signed [18:0] s2_acc [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_pair <= s1_pair;
    s2_ds   <= s1_ds;
    s2_acc  <= acc_next;
  end

  // Shift and saturate
  logic signed [18:0] shifted  [2];
  logic [15:0]        data_next;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      shifted[lane] = s2_acc[lane] >>> s2_ds;
      if (shifted[lane] > 19'sd127) begin
        data_next[8*lane +: 8] = 8'h7f;
      end else if (shifted[lane] < -19'sd128) begin
        data_next[8*lane +: 8] = 8'h80;
      end else begin
        data_next[8*lane +: 8] = shifted[lane][7:0];
      end
    end
  end

  logic                dw_valid_q;
  logic [1:0]          dw_pair_q;
  logic [15:0]         dw_data_q;
  logic [TAG_BITS-1:0] dw_tag_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dw_valid_q <= 1'b0;
    end else begin
      dw_valid_q <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    dw_pair_q <= s2_pair;
    dw_data_q <= data_next;
  end

  // The tag is taken from hold with pair 0, while hold is still that emit's.
  always_ff @(posedge clk) begin
    if (s2_valid && (s2_pair == 2'd0)) begin
      dw_tag_q <= hold_tag;
    end
  end

  assign dw_valid = dw_valid_q;
  assign dw_pair  = dw_pair_q;
  assign dw_data  = dw_data_q;
  assign dw_tag   = dw_tag_q;

  // Interface rules
  emit_spacing_a: assert property (@(posedge clk) !(emit && reads_remain))
    else $error("dw_conv: push_emit less than 4 cycles after the previous emit");

  push_after_emit_a: assert property (@(posedge clk) !(push_valid && read_active && read_pair == 2'd0))
    else $error("dw_conv: push in the cycle after an emit");

  // A switch can wait up to 3 cycles for the emit in flight, and a load in that time
  // would change the shadow set before it is copied, so it is not allowed.
  kw_during_switch_a: assert property (@(posedge clk) !(kw_valid && (switch_request && reads_remain)))
    else $error("dw_conv: kw_valid while the weight switch waits for the emit in flight");

  kw_tap_range_a: assert property (@(posedge clk) !(kw_valid && (kw_tap > 4'd8)))
    else $error("dw_conv: kw_tap out of range");

endmodule
