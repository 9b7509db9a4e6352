// Reset synchronizer: asserts at once, releases after two clock edges
module reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_n
);

  logic meta;
  logic release_n;

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      meta <= 1'b0;
      release_n <= 1'b0;
    end else begin
      meta <= 1'b1;
      release_n <= meta;
    end
  end

  // Plain logic is enough for the test bypass because test_mode is static in a run,
  // so a rebuilt mux cannot glitch the reset.
  assign rst_n = test_mode ? rst_async_n : release_n;

endmodule
