// Two-input clock multiplexer, select high gives clk_b
module clock_mux (
  input  logic clk_a,
  input  logic clk_b,
  input  logic select,
  output logic clk_out
);

  // A kit cell is instantiated so synthesis keeps one known cell for the clock to pass through.
  sg13g2_mux2_2 u_cell (
    .A0 (clk_a),
    .A1 (clk_b),
    .S  (select),
    .X  (clk_out)
  );

endmodule
