// Partial-sum store of the pointwise array. Six two-port macros side by side
// hold one word of eight 24-bit sums. A request reads its word on port A, adds
// the lane sums that arrive two cycles later and writes the result back on
// port B one cycle after that. A first request adds to zero without a read and
// a last one hands the result on, with its word address, instead of writing
// it. Where requests to one word can follow within three cycles, a request to
// a word whose write is still in flight takes the sum from the pipeline.
module psum_buf #(
  parameter int unsigned LANES = 8,
  // Requests to one word are at least this many cycles apart (4 or more leaves out forwarding and checks that)
  parameter int unsigned MIN_REREAD = 1
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    req_valid,
  input  logic                    req_first,
  input  logic                    req_last,
  input  logic [7:0]              req_addr,
  input  logic [LANES-1:0][23:0]  add_data,

  output logic                    sum_valid,
  output logic [LANES-1:0][23:0]  sum_data,
  output logic [7:0]              sum_addr,

  input  logic                    test_mode,
  input  logic                    bist_en,
  input  logic                    bist_men,
  input  logic                    bist_we,
  input  logic [9:0]              bist_addr,
  input  logic                    bist_data,
  input  logic                    bist_cmp,
  output logic                    bist_err
);

  localparam int unsigned WORD_BITS = LANES * 24;
  localparam int unsigned MACROS = (WORD_BITS + 31) / 32;

  typedef enum logic [1:0] {
    SOURCE_MACRO = 2'd0,
    SOURCE_SUM   = 2'd1,
    SOURCE_LAST  = 2'd2,
    SOURCE_OLDER = 2'd3
  } source_t;

  // Pipeline stages after the request
  logic           read_valid;
  logic           read_first;
  logic           read_last;
  logic [7:0]     read_addr;

  logic           add_valid;
  logic           add_first;
  logic           add_last;
  logic [7:0]     add_addr;

  logic           write_valid;
  logic           write_last;
  logic [7:0]     write_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      add_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      read_valid <= req_valid;
      add_valid <= read_valid;
      write_valid <= add_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_first <= req_first;
    read_last <= req_last;
    read_addr <= req_addr;
    add_first <= read_first;
    add_last <= read_last;
    add_addr <= read_addr;
    write_last <= add_last;
    write_addr <= add_addr;
  end

  // Words in flight
  // The macros have no collision logic, so a word requested again before its
  // write has happened must come from the pipeline.
  logic           hit_read;
  logic           hit_add;
  logic           hit_write;
  logic           reread;
  logic           forward;

  assign hit_read = read_valid && !read_last && read_addr == req_addr;
  assign hit_add = add_valid && !add_last && add_addr == req_addr;
  assign hit_write = write_valid && !write_last && write_addr == req_addr;
  assign reread = req_valid && !req_first && (hit_read || hit_add || hit_write);

  // Macros
  logic                  macro_read;
  logic                  macro_write;
  logic [WORD_BITS-1:0]  read_word;
  logic [MACROS*32-1:0]  macro_rdata;
  logic [MACROS*32-1:0]  macro_wdata;
  logic [MACROS-1:0]     macro_bist_err;

  assign macro_read = req_valid && !req_first && !forward;
  assign macro_write = write_valid && !write_last;
  assign macro_wdata = (MACROS*32)'(sum_data);
  assign read_word = macro_rdata[WORD_BITS-1:0];

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro
    sram_dp_256x32 u_sram (
      .clk       (clk),
      .a_en      (macro_read),
      .a_addr    (req_addr),
      .a_rdata   (macro_rdata[32*macro +: 32]),
      .b_en      (macro_write),
      .b_addr    (write_addr),
      .b_wdata   (macro_wdata[32*macro +: 32]),
      .bist_en   (bist_en),
      .bist_men  (bist_men),
      .bist_we   (bist_we),
      .bist_addr (bist_addr),
      .bist_data (bist_data),
      .bist_cmp  (bist_cmp),
      .bist_err  (macro_bist_err[macro])
    );
  end

  assign bist_err = |macro_bist_err;

  // Add operand
  logic [LANES-1:0][23:0] operand;

  if (MIN_REREAD < 4) begin : g_forward
    source_t                source;
    source_t                read_source;
    source_t                add_source;
    logic [LANES-1:0][23:0] sum_last;
    logic [LANES-1:0][23:0] sum_older;
    logic                   last_clk;
    logic                   older_clk;
    logic                   last_loaded;

    assign forward = reread;

    always_comb begin
      if (hit_read) begin
        source = SOURCE_SUM;
      end else if (hit_add) begin
        source = SOURCE_LAST;
      end else if (hit_write) begin
        source = SOURCE_OLDER;
      end else begin
        source = SOURCE_MACRO;
      end
    end

    always_ff @(posedge clk) begin
      read_source <= source;
      add_source <= read_source;
    end

    always_comb begin
      case (add_source)
        SOURCE_SUM: operand = sum_data;
        SOURCE_LAST: operand = sum_last;
        SOURCE_OLDER: operand = sum_older;
        default: operand = read_word;
      endcase
      if (add_first) begin
        operand = '0;
      end
    end

    // Delayed sums
    // Each copy only moves when its source took a new sum in the cycle before,
    // which is all that forwarding from two and three requests back needs.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        last_loaded <= 1'b0;
      end else begin
        last_loaded <= write_valid;
      end
    end

    clock_gate u_last_gate (
      .clk         (clk),
      .enable      (write_valid),
      .test_enable (test_mode),
      .gated_clk   (last_clk)
    );

    clock_gate u_older_gate (
      .clk         (clk),
      .enable      (last_loaded),
      .test_enable (test_mode),
      .gated_clk   (older_clk)
    );

    always_ff @(posedge last_clk) begin
      sum_last <= sum_data;
    end

    always_ff @(posedge older_clk) begin
      sum_older <= sum_last;
    end
  end else begin : g_macro_only
    assign forward = 1'b0;
    assign operand = add_first ? '0 : read_word;
  end

  // Add
  logic sum_clk;

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (add_valid),
    .test_enable (test_mode),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      sum_data[lane] <= operand[lane] + add_data[lane];
    end
  end

  assign sum_valid = write_valid && write_last;
  assign sum_addr = write_addr;

  // Checks
  // One request a cycle reaches each port, so a port is used twice only if
  // the memory test and the array meet.
  port_shared : assert property (@(posedge clk) disable iff (!rst_n) !(bist_en && (req_valid || write_valid)))
    else $error("psum_buf: array access during the memory test");

  same_word : assert property (@(posedge clk) disable iff (!rst_n) !(macro_read && macro_write && req_addr == write_addr))
    else $error("psum_buf: ports A and B address word %0d in one cycle", req_addr);

  if (MIN_REREAD >= 4) begin : g_no_reread
    no_reread : assert property (@(posedge clk) disable iff (!rst_n) !reread)
      else $error("psum_buf: word %0d read again within three cycles", req_addr);
  end

endmodule
