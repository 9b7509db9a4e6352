// Latch-based clock gate on the kit cell
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  sg13g2_lgcp_1 u_cell (
    .CLK  (clk),
    .GATE (enable | test_enable),
    .GCLK (gated_clk)
  );

endmodule
