// Single-port 1024x64 SRAM with registered read data and the BIST compare
module sram_sp_1024x64 (
  input  logic          clk,
  input  logic          en,
  input  logic          we,
  input  logic [9:0]    addr,
  input  logic [63:0]   wdata,
  output logic [63:0]   rdata,
  input  logic          bist_en,
  input  logic          bist_men,
  input  logic          bist_we,
  input  logic [9:0]    bist_addr,
  input  logic          bist_data,
  input  logic          bist_cmp,
  output logic          bist_err
);

  localparam int DEPTH = 1024;
  localparam int AW = 10;

  logic        bist_in_range;
  logic        bist_access;
  logic        macro_read;
  logic        read_issued;
  logic        cmp_issued;
  logic        cmp_ready;
  logic        data_issued;
  logic        data_ready;
  logic [63:0] macro_dout;

  // BIST port
  assign bist_in_range = int'(bist_addr) < DEPTH;
  assign bist_access = bist_men & bist_in_range;
  assign macro_read = bist_en ? (bist_access & ~bist_we) : (en & ~we);

  // Macro clock pins share clk, so the clock tree can put them all on an early branch.
  RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (en),
    .A_WEN       (en & we),
    .A_REN       (en & ~we),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_access),
    .A_BIST_WEN  (bist_we),
    .A_BIST_REN  (~bist_we),
    .A_BIST_ADDR (bist_addr[AW-1:0]),
    .A_BIST_DIN  ({64{bist_data}}),
    .A_BIST_BM   ({64{1'b1}})
  );

  // Read data register
  always_ff @(posedge clk) begin
    read_issued <= macro_read;
  end

  always_ff @(posedge clk) begin
    if (read_issued) begin
      rdata <= macro_dout;
    end
  end

  // BIST compare, two cycles behind the request
  // These flops have no reset because bist_cmp is low whenever bist_en is, so the
  // pipeline clears itself within three cycles of the test controller's reset.
  always_ff @(posedge clk) begin
    cmp_issued <= bist_en & bist_cmp & bist_access & ~bist_we;
    cmp_ready <= cmp_issued;
    data_issued <= bist_data;
    data_ready <= data_issued;
    bist_err <= cmp_ready & (rdata != {64{data_ready}});
  end

  // Checks
  bist_port_idle : assert property (@(posedge clk) bist_en || !bist_men)
    else $error("bist_men asserted while bist_en is low");

endmodule
