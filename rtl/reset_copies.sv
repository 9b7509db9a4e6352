// Copies of a synchronized reset, released one edge later, one for each unit
module reset_copies #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_sync_n,
  input  logic              rst_async_n,
  input  logic              test_mode,
  output logic [COPIES-1:0] rst_n
);

  // Each copy is placed beside its unit, so the release crosses the die once
  // to a few registers instead of to every register of the core.
  logic [COPIES-1:0] release_n;

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      release_n <= '0;
    end else begin
      release_n <= '1;
    end
  end

  // Test bypass, as in reset_sync
  assign rst_n = test_mode ? {COPIES{rst_async_n}} : release_n;

endmodule
