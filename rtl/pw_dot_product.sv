// One output lane of the pointwise array: 16 signed products summed in two stages
module pw_dot_product (
  input  logic               clk,
  input  logic [15:0][7:0]   weight,
  input  logic [15:0][7:0]   act,
  output logic [19:0]        sum
);

  // Products and quarter sums
  logic signed [15:0] product [16];
  logic signed [17:0] quarter [4];

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      product[i] = $signed(weight[i]) * $signed(act[i]);
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      quarter[q] <= 18'(product[4*q]) + 18'(product[4*q+1]) + 18'(product[4*q+2]) + 18'(product[4*q+3]);
    end
  end

  // Lane sum
  always_ff @(posedge clk) begin
    sum <= 20'(quarter[0]) + 20'(quarter[1]) + 20'(quarter[2]) + 20'(quarter[3]);
  end

endmodule
