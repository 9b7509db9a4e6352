// Requantizer of the pointwise array, eight lanes of one pixel a cycle. The
// first stage adds the bias, the second multiplies it by the low and the high
// byte of the node's scale, the third adds the two products and the rounding
// constant, and the fourth shifts and saturates to INT8. A tag travels with
// each word.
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

  logic                   biased_valid;
  logic signed [24:0]     biased [LANES];
  logic [15:0]            biased_scale;
  logic [4:0]             biased_shift;
  logic [TAG_BITS-1:0]    biased_tag;

  logic                   product_valid;
  logic signed [33:0]     product_low [LANES];
  logic signed [33:0]     product_high [LANES];
  logic [4:0]             product_shift;
  logic [TAG_BITS-1:0]    product_tag;

  logic                   scaled_valid;
  logic signed [41:0]     scaled [LANES];
  logic [4:0]             scaled_shift;
  logic [TAG_BITS-1:0]    scaled_tag;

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
      biased[lane] <= 25'($signed(in_sum[lane])) + 25'($signed(in_bias[lane]));
    end
    biased_scale <= in_scale;
    biased_shift <= in_shift;
    biased_tag <= in_tag;
  end

  // Scale, one byte a product
  // The 25 x 16 multiply with its rounding add missed the period after
  // placement, so the two partial products get a stage of their own.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      product_low[lane] <= biased[lane] * $signed({1'b0, biased_scale[7:0]});
      product_high[lane] <= biased[lane] * $signed({1'b0, biased_scale[15:8]});
    end
    product_shift <= biased_shift;
    product_tag <= biased_tag;
  end

  // Sum and rounding constant
  logic [30:0] rounding;

  assign rounding = (product_shift == 5'd0) ? 31'd0 : (31'd1 << (product_shift - 5'd1));

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      scaled[lane] <= (42'(product_high[lane]) <<< 8) + 42'(product_low[lane]) + $signed({11'd0, rounding});
    end
    scaled_shift <= product_shift;
    scaled_tag <= product_tag;
  end

  // Shift and saturation
  logic signed [41:0] shifted [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      shifted[lane] = scaled[lane] >>> scaled_shift;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (shifted[lane][41:7] == '0 || shifted[lane][41:7] == '1) begin
        out_data[lane] <= shifted[lane][7:0];
      end else if (shifted[lane][41]) begin
        out_data[lane] <= 8'h80;
      end else begin
        out_data[lane] <= 8'h7f;
      end
    end
    out_tag <= scaled_tag;
  end

  assign busy = biased_valid || product_valid || scaled_valid || out_valid;

endmodule
