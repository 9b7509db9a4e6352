// Feature input: port registers, a 4-entry FIFO and a head register.
// After start we drop beats until one carries the first-beat flag, then keep
// every beat. The head beat is offered to row_sched when its node and row
// equal the expected ones, and dropped with an err_tag pulse when they do not.
// fin_tready comes from a register and counts the beats still in flight
// against the free entries and against the beats that the layer still needs.
module fin_rx (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [63:0] fin_tdata,
  input  logic        fin_tvalid,
  output logic        fin_tready,
  input  logic        fin_tlast,
  input  logic [15:0] fin_tuser,

  output logic        in_valid,
  output logic [63:0] in_data,
  input  logic        in_pop,
  input  logic        exp_valid,
  input  logic [2:0]  exp_node,
  input  logic [5:0]  exp_row,

  input  logic        start,
  input  logic        busy,
  output logic        err_tag
);

  localparam int unsigned DEPTH = 4;
  localparam int unsigned POINTER_BITS = $clog2(DEPTH);
  localparam logic [POINTER_BITS:0] FIFO_FULL = DEPTH[POINTER_BITS:0];

  // Port registers
  // fin_tlast and fin_tuser[15:10] carry nothing that the tag check needs.
  logic        beat_valid;
  logic [63:0] beat_data;
  logic [9:0]  beat_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= fin_tvalid && fin_tready;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= fin_tdata;
    beat_tag <= fin_tuser[9:0];
  end

  // First beat of the layer
  logic waiting_first;
  logic beat_keep;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting_first <= 1'b1;
    end else if (start) begin
      waiting_first <= 1'b1;
    end else if (beat_valid && beat_tag[9]) begin
      waiting_first <= 1'b0;
    end
  end

  assign beat_keep = beat_valid && !start && (!waiting_first || beat_tag[9]);

  // FIFO
  logic [72:0]             fifo_entry [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   fifo_count;
  logic                    head_load;

  always_ff @(posedge clk) begin
    if (beat_keep) begin
      fifo_entry[write_pointer] <= {beat_tag[8:0], beat_data};
    end
  end

  // start also empties the FIFO of beats left from an earlier layer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
    end else if (start) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
    end else begin
      if (beat_keep) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (head_load) begin
        read_pointer <= read_pointer + 1'b1;
      end
      fifo_count <= fifo_count + beat_keep - head_load;
    end
  end

  // Head beat and tag check
  logic       head_valid;
  logic [2:0] head_node;
  logic [5:0] head_row;
  logic       head_match;
  logic       head_mismatch;
  logic       head_free;

  assign head_match = (head_node == exp_node) && (head_row == exp_row);
  assign in_valid = head_valid && exp_valid && head_match;
  assign head_mismatch = head_valid && exp_valid && !head_match;
  assign head_free = !head_valid || (in_valid && in_pop) || head_mismatch;
  assign head_load = head_free && (fifo_count != '0) && !start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (start) begin
      head_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= head_load;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      {head_node, head_row, in_data} <= fifo_entry[read_pointer];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err_tag <= 1'b0;
    end else begin
      err_tag <= head_mismatch;
    end
  end

  // Beats still needed
  // The count goes down only for a beat that is used, so a beat dropped for its
  // tag never shortens the layer. A layer's input is 54,400 beats, one for each
  // pixel and channel group of the four P7_in rows, of P6_in, P5_in and P4_in
  // twice and of P3_in once.
  localparam logic [15:0] LAYER_BEATS = 16'd54400;

  logic [15:0] beats_needed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beats_needed <= '0;
    end else if (start) begin
      beats_needed <= LAYER_BEATS;
    end else if (in_valid && in_pop) begin
      beats_needed <= beats_needed - 16'd1;
    end
  end

  // Ready
  // A beat can be in the port register and another one accepted at this edge,
  // so both are counted against the free entries. The head beat is counted too
  // against the beats still needed, so that no beat is taken after the
  // layer's last input beat until the next start.
  logic [POINTER_BITS:0] fifo_claimed;
  logic [POINTER_BITS:0] beats_held;

  assign fifo_claimed = fifo_count + beat_valid + fin_tready;
  assign beats_held = fifo_claimed + head_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fin_tready <= 1'b0;
    end else begin
      fin_tready <= busy && (fifo_claimed < FIFO_FULL) && (16'(beats_held) < beats_needed);
    end
  end

endmodule
