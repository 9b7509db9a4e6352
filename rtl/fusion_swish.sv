// Weighted fusion of up to three feature words followed by swish, 8 channels a step.
// The step's words are held and taken two channels a cycle (pairs 0 to 3), so a
// new step may come every 4 cycles. Each pair goes through the weighted sum, the
// rounding to INT8, the sigmoid slope and the final product, and the results are
// shifted into out_fused. out_fused and out_tag are valid only in the cycle of
// out_valid, FUSION_LATENCY = 8 cycles after in_valid.
module fusion_swish #(
  parameter int TAG_BITS       = 16,
  parameter int FUSION_LATENCY = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                in_valid,
  input  logic [63:0]         in_x0,
  input  logic [63:0]         in_x1,
  input  logic [63:0]         in_x2,
  input  logic [7:0]          w0,
  input  logic [7:0]          w1,
  input  logic [7:0]          w2,
  input  logic [2:0]          fs,
  input  logic [TAG_BITS-1:0] in_tag,
  output logic                out_valid,
  output logic [63:0]         out_fused,
  output logic [TAG_BITS-1:0] out_tag
);

  // Capture, four pair cycles, then rounding, slope and product stages
  localparam int PAIRS      = 4;
  localparam int PIPE_DEPTH = 1 + PAIRS + 3;

  if (FUSION_LATENCY != PIPE_DEPTH) begin : g_latency_check
    $error("FUSION_LATENCY must be %0d", PIPE_DEPTH);
  end

  // Step hold
  logic                read_active;
  logic [1:0]          read_pair;
  logic [63:0]         hold_x0;
  logic [63:0]         hold_x1;
  logic [63:0]         hold_x2;
  logic [7:0]          hold_w0;
  logic [7:0]          hold_w1;
  logic [7:0]          hold_w2;
  logic [2:0]          hold_fs;
  logic [TAG_BITS-1:0] hold_tag;
  logic                read_last;

  assign read_last = read_active && (read_pair == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_pair   <= 2'd0;
    end else if (in_valid) begin
      read_active <= 1'b1;
      read_pair   <= 2'd0;
    end else if (read_active) begin
      read_active <= !read_last;
      read_pair   <= read_pair + 2'd1;
    end
  end

  // The words shift down one pair a cycle, so the multipliers always see bits [15:0].
  always_ff @(posedge clk) begin
    if (in_valid) begin
      hold_x0  <= in_x0;
      hold_x1  <= in_x1;
      hold_x2  <= in_x2;
      hold_w0  <= w0;
      hold_w1  <= w1;
      hold_w2  <= w2;
      hold_fs  <= fs;
      hold_tag <= in_tag;
    end else if (read_active) begin
      hold_x0 <= hold_x0 >> 16;
      hold_x1 <= hold_x1 >> 16;
      hold_x2 <= hold_x2 >> 16;
    end
  end

  // Weighted sum
  logic signed [17:0] sum_next [2];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      sum_next[lane] = 18'(signed'(hold_x0[8*lane +: 8]) * signed'({1'b0, hold_w0}))
                     + 18'(signed'(hold_x1[8*lane +: 8]) * signed'({1'b0, hold_w1}))
                     + 18'(signed'(hold_x2[8*lane +: 8]) * signed'({1'b0, hold_w2}));
    end
  end

  logic               s1_valid;
  logic               s1_last;
  logic [2:0]         s1_fs;
  logic signed [17:0] s1_sum [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_last  <= 1'b0;
    end else begin
      s1_valid <= read_active;
      s1_last  <= read_last;
    end
  end

  always_ff @(posedge clk) begin
    s1_fs  <= hold_fs;
    s1_sum <= sum_next;
  end

  // Round and saturate to y
  logic signed [10:0] rounded [2];
  logic signed [7:0]  y_next  [2];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      rounded[lane] = 11'((s1_sum[lane] + 18'sd64) >>> 7);
      if (rounded[lane] > 11'sd127) begin
        y_next[lane] = 8'sd127;
      end else if (rounded[lane] < -11'sd128) begin
        y_next[lane] = -8'sd128;
      end else begin
        y_next[lane] = 8'(rounded[lane]);
      end
    end
  end

  logic              s2_valid;
  logic              s2_last;
  logic [2:0]        s2_fs;
  logic signed [7:0] s2_y [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_last  <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_last  <= s1_last;
    end
  end

  always_ff @(posedge clk) begin
    s2_fs <= s1_fs;
    s2_y  <= y_next;
  end

  // Sigmoid slope, s = clamp(y * 2^(6-fs) + 128, 0, 256)
  logic signed [15:0] slope  [2];
  logic [8:0]         s_next [2];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      slope[lane] = (16'(s2_y[lane]) <<< (3'd6 - s2_fs)) + 16'sd128;
      if (slope[lane] < 16'sd0) begin
        s_next[lane] = 9'd0;
      end else if (slope[lane] > 16'sd256) begin
        s_next[lane] = 9'd256;
      end else begin
        s_next[lane] = 9'(slope[lane]);
      end
    end
  end

  logic              s3_valid;
  logic              s3_last;
  logic signed [7:0] s3_y [2];
  logic [8:0]        s3_s [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_last  <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      s3_last  <= s2_last;
    end
  end

  always_ff @(posedge clk) begin
    s3_y <= s2_y;
    s3_s <= s_next;
  end

  // Swish product, z = (y*s + 128) >>> 8
  logic signed [16:0] product [2];
  logic [15:0]        z_pair;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      product[lane] = 17'(s3_y[lane] * signed'({1'b0, s3_s[lane]})) + 17'sd128;
    end
    z_pair = {product[1][15:8], product[0][15:8]};
  end

  // Output word
  logic                out_valid_q;
  logic [63:0]         fused_word;
  logic [TAG_BITS-1:0] tag_mid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= s3_valid && s3_last;
    end
  end

  always_ff @(posedge clk) begin
    if (s3_valid) begin
      fused_word <= {z_pair, fused_word[63:16]};
    end
  end

  // The tag leaves hold with the last pair read and stays until the next step's last
  // pair is read, 4 cycles after out_valid at the earliest, so no later copy is kept.
  always_ff @(posedge clk) begin
    if (read_last) begin
      tag_mid <= hold_tag;
    end
  end

  assign out_valid = out_valid_q;
  assign out_fused = fused_word;
  assign out_tag   = tag_mid;

  // Step spacing
  step_spacing_a: assert property (@(posedge clk) !(in_valid && read_active && !read_last))
    else $error("fusion_swish: in_valid less than 4 cycles after the previous step");

endmodule
