// Requantizer of the pointwise array, eight lanes of one pixel a cycle. The
// first stage adds the bias, the second multiplies it by the low and the high
// byte of the node's scale, the third adds the two products and the rounding
// constant, and the fourth shifts and saturates to INT8. A tag travels with
// each word. The widths follow from the largest partial sum, 2^20 in
// magnitude, so only the low 22 bits of the 24-bit sum are used.
module requant #(
  parameter int unsigned LANES = 8,
  parameter int unsigned TAG_BITS = 19
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     in_valid,
  input  logic [LANES-1:0][23:0]   in_sum,
  input  logic [LANES-1:0][15:0]   in_bias,
  input  logic [15:0]              in_scale,
  input  logic [4:0]               in_shift,
  input  logic [TAG_BITS-1:0]      in_tag,

  output logic                     out_valid,
  output logic [LANES-1:0][7:0]    out_data,
  output logic [TAG_BITS-1:0]      out_tag,
  output logic                     busy
);

  // Sum plus bias lies within -(2^20 + 2^15) and 2^20 + 2^15 - 1, each
  // partial product within 2^29 and the scaled value with its rounding
  // constant within 2^37, so 22, 30 and 38 bits hold them without wrapping.
  localparam int unsigned SUM_BITS = 22;
  localparam int unsigned PRODUCT_BITS = 30;
  localparam int unsigned SCALED_BITS = 38;

  logic                            biased_valid;
  logic signed [SUM_BITS-1:0]      biased [LANES];
  logic [15:0]                     biased_scale;
  logic [4:0]                      biased_shift;
  logic [TAG_BITS-1:0]             biased_tag;

  logic                            product_valid;
  logic signed [PRODUCT_BITS-1:0]  product_low [LANES];
  logic signed [PRODUCT_BITS-1:0]  product_high [LANES];
  logic [4:0]                      product_shift;
  logic [TAG_BITS-1:0]             product_tag;

  logic                            scaled_valid;
  logic signed [SCALED_BITS-1:0]   scaled [LANES];
  logic [4:0]                      scaled_shift;
  logic [TAG_BITS-1:0]             scaled_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      biased_valid <= 1'b0;
      product_valid <= 1'b0;
      scaled_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      biased_valid <= in_valid;
      product_valid <= biased_valid;
      scaled_valid <= product_valid;
      out_valid <= scaled_valid;
    end
  end

  // Bias
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      biased[lane] <= $signed(in_sum[lane][SUM_BITS-1:0]) + SUM_BITS'($signed(in_bias[lane]));
    end
    biased_scale <= in_scale;
    biased_shift <= in_shift;
    biased_tag <= in_tag;
  end

  // Scale, one byte a product
  // The whole multiply with its rounding add missed the period after
  // placement, so the two partial products get a stage of their own.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      product_low[lane] <= PRODUCT_BITS'(biased[lane] * $signed({1'b0, biased_scale[7:0]}));
      product_high[lane] <= PRODUCT_BITS'(biased[lane] * $signed({1'b0, biased_scale[15:8]}));
    end
    product_shift <= biased_shift;
    product_tag <= biased_tag;
  end

  // Sum and rounding constant
  // Bit sh of a one-hot word, taken one place down, is rnd(sh) with no
  // decrement in the path.
  logic [31:0] shift_one_hot;
  logic [30:0] rounding;

  assign shift_one_hot = 32'd1 << product_shift;
  assign rounding = shift_one_hot[31:1];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      scaled[lane] <= (SCALED_BITS'(product_high[lane]) <<< 8) + SCALED_BITS'(product_low[lane])
                      + $signed({7'd0, rounding});
    end
    scaled_shift <= product_shift;
    scaled_tag <= product_tag;
  end

  // Shift and saturation
  // Only the low byte of the shifted value is formed. The word saturates when
  // any bit from sh + 7 upwards differs from the sign, and the mask of those
  // bit positions is shared by all lanes.
  logic [SCALED_BITS-1:0]        high_mask;
  logic signed [SCALED_BITS-1:0] shifted [LANES];
  logic [LANES-1:0]              overflow;

  always_comb begin
    for (int bit_index = 0; bit_index < SCALED_BITS; bit_index++) begin
      high_mask[bit_index] = bit_index >= int'(scaled_shift) + 7;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      shifted[lane] = scaled[lane] >>> scaled_shift;
      overflow[lane] = |((scaled[lane] ^ {SCALED_BITS{scaled[lane][SCALED_BITS-1]}}) & high_mask);
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!overflow[lane]) begin
        out_data[lane] <= shifted[lane][7:0];
      end else if (scaled[lane][SCALED_BITS-1]) begin
        out_data[lane] <= 8'h80;
      end else begin
        out_data[lane] <= 8'h7f;
      end
    end
    out_tag <= scaled_tag;
  end

  assign busy = biased_valid || product_valid || scaled_valid || out_valid;

  // Checks
  // A sum outside 22 bits would be cut, so its upper bits must repeat the sign.
  logic [LANES-1:0] sum_wide;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      sum_wide[lane] = in_sum[lane][23:SUM_BITS-1] != '0 && in_sum[lane][23:SUM_BITS-1] != '1;
    end
  end

  sum_range : assert property (@(posedge clk) disable iff (!rst_n) !(in_valid && sum_wide != '0))
    else $error("requant: partial sum beyond 22 bits");

endmodule
