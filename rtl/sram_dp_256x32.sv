// Two-port 256x32 SRAM: port A reads, port B writes, BIST through port A
module sram_dp_256x32 (
  input  logic          clk,
  input  logic          a_en,
  input  logic [7:0]    a_addr,
  output logic [31:0]   a_rdata,
  input  logic          b_en,
  input  logic [7:0]    b_addr,
  input  logic [31:0]   b_wdata,
  input  logic          bist_en,
  input  logic          bist_men,
  input  logic          bist_we,
  input  logic [9:0]    bist_addr,
  input  logic          bist_data,
  input  logic          bist_cmp,
  output logic          bist_err
);

  localparam int DEPTH = 256;

  logic        bist_in_range;
  logic        bist_access;
  logic        macro_read;
  logic        read_issued;
  logic        cmp_issued;
  logic        cmp_ready;
  logic        data_issued;
  logic        data_ready;
  logic [31:0] macro_dout;

  // BIST port
  assign bist_in_range = int'(bist_addr) < DEPTH;
  assign bist_access = bist_men & bist_in_range;
  assign macro_read = bist_en ? (bist_access & ~bist_we) : a_en;

  // Macro clock pins share clk, so the clock tree can put them all on an early branch.
  // Port B keeps its BIST mux switched with port A and stays idle during the test.
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_en),
    .A_WEN       (1'b0),
    .A_REN       (a_en),
    .A_ADDR      (a_addr),
    .A_DIN       ('0),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_access),
    .A_BIST_WEN  (bist_we),
    .A_BIST_REN  (~bist_we),
    .A_BIST_ADDR (bist_addr[7:0]),
    .A_BIST_DIN  ({32{bist_data}}),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (b_en),
    .B_WEN       (b_en),
    .B_REN       (1'b0),
    .B_ADDR      (b_addr),
    .B_DIN       (b_wdata),
    .B_DLY       (1'b1),
    .B_DOUT      (),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_en),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR ('0),
    .B_BIST_DIN  ('0),
    .B_BIST_BM   ({32{1'b1}})
  );

  // Read data register
  always_ff @(posedge clk) begin
    read_issued <= macro_read;
  end

  always_ff @(posedge clk) begin
    if (read_issued) begin
      a_rdata <= macro_dout;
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
    bist_err <= cmp_ready & (a_rdata != {32{data_ready}});
  end

  // Checks
  bist_port_idle : assert property (@(posedge clk) bist_en || !bist_men)
    else $error("bist_men asserted while bist_en is low");

  // Reading and writing one word in the same cycle leaves the read data undefined.
  port_collision : assert property (@(posedge clk) bist_en || !(a_en && b_en) || a_addr != b_addr)
    else $error("ports A and B both access address %0d", a_addr);

endmodule
