// Memory test controller. While mbist_en is high we run March C- over addresses 0 to
// 1023 on every wrapper at once, first on a zero and then on a one background, one
// access a cycle. Each wrapper pulses bist_err three cycles after a failing read, and we
// collect these into a sticky fail flag and raise done once the last compare is back.
module mbist_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       mbist_en,
  output logic       bist_en,
  output logic       bist_men,
  output logic       bist_we,
  output logic [9:0] bist_addr,
  output logic       bist_data,
  output logic       bist_cmp,
  input  logic       bist_err,
  output logic       mbist_done,
  output logic       mbist_fail
);

  // Request to bist_err, counted from the cycle the request leaves these registers
  localparam int ERR_LATENCY = 3;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  typedef enum logic [1:0] {
    IDLE,
    START,
    RUN,
    DRAIN
  } state_t;

  state_t                 state;
  logic [2:0]             element;
  logic                   background;
  logic [ERR_LATENCY-1:0] cmp_pending;

  logic       last_at_address;
  logic       descending;
  logic [9:0] last_address;
  logic       finished;
  logic [2:0] next_element;
  logic       next_background;
  logic [9:0] next_address;
  logic       next_we;
  logic       next_data;

  // March C- elements, written for background b:
  //   0 up w(b)   1 up r(b) w(~b)   2 up r(~b) w(b)
  //   3 down r(b) w(~b)   4 down r(~b) w(b)   5 down r(b)
  assign last_at_address = (element == 3'd0) || (element == LAST_ELEMENT) || bist_we;
  assign descending = element >= 3'd3;
  assign last_address = descending ? 10'd0 : 10'd1023;

  // Next access
  always_comb begin
    next_element = element;
    next_background = background;
    next_address = bist_addr;
    next_we = bist_we;
    finished = 1'b0;

    if (!last_at_address) begin
      next_we = 1'b1;
    end else if (bist_addr != last_address) begin
      next_address = descending ? bist_addr - 10'd1 : bist_addr + 10'd1;
      next_we = (element == 3'd0);
    end else if (element != LAST_ELEMENT) begin
      next_element = element + 3'd1;
      next_address = (next_element >= 3'd3) ? 10'd1023 : 10'd0;
      next_we = 1'b0;
    end else if (!background) begin
      next_element = 3'd0;
      next_background = 1'b1;
      next_address = 10'd0;
      next_we = 1'b1;
    end else begin
      finished = 1'b1;
    end

    // Elements 1 and 3 write the inverse, elements 2 and 4 read it
    if (next_we) begin
      next_data = next_background ^ ((next_element == 3'd1) || (next_element == 3'd3));
    end else begin
      next_data = next_background ^ ((next_element == 3'd2) || (next_element == 3'd4));
    end
  end

  // Sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      element <= 3'd0;
      background <= 1'b0;
      bist_en <= 1'b0;
      bist_men <= 1'b0;
      bist_we <= 1'b0;
      bist_addr <= 10'd0;
      bist_data <= 1'b0;
      bist_cmp <= 1'b0;
      mbist_done <= 1'b0;
    end else if (!mbist_en) begin
      state <= IDLE;
      element <= 3'd0;
      background <= 1'b0;
      bist_en <= 1'b0;
      bist_men <= 1'b0;
      bist_we <= 1'b0;
      bist_addr <= 10'd0;
      bist_data <= 1'b0;
      bist_cmp <= 1'b0;
      mbist_done <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (!mbist_done) begin
            state <= START;
            bist_en <= 1'b1;
          end
        end

        // bist_en has been up for a cycle before the first access
        START: begin
          state <= RUN;
          element <= 3'd0;
          background <= 1'b0;
          bist_men <= 1'b1;
          bist_we <= 1'b1;
          bist_addr <= 10'd0;
          bist_data <= 1'b0;
          bist_cmp <= 1'b0;
        end

        RUN: begin
          if (finished) begin
            state <= DRAIN;
            bist_men <= 1'b0;
            bist_we <= 1'b0;
            bist_cmp <= 1'b0;
          end else begin
            element <= next_element;
            background <= next_background;
            bist_addr <= next_address;
            bist_we <= next_we;
            bist_data <= next_data;
            bist_cmp <= !next_we;
          end
        end

        DRAIN: begin
          if (cmp_pending == '0) begin
            state <= IDLE;
            bist_en <= 1'b0;
            mbist_done <= 1'b1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Result collection
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmp_pending <= '0;
      mbist_fail <= 1'b0;
    end else if (!mbist_en) begin
      cmp_pending <= '0;
      mbist_fail <= 1'b0;
    end else begin
      cmp_pending <= {cmp_pending[ERR_LATENCY-2:0], bist_cmp & bist_men};
      if (cmp_pending[ERR_LATENCY-1] && bist_err) begin
        mbist_fail <= 1'b1;
      end
    end
  end

endmodule
