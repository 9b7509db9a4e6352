// Weight load: header and data beats from wgt_ become SRAM writes.
// A header opens a block (memory, first address, word count) and every data
// beat of the block becomes one registered write to the next address. A bad
// header, or data without a block, is dropped with an err_wgt pulse.
// wgt_valid[m] is set once a block has written words 0 to 511 of memory m.
module wgt_load (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [63:0] wgt_tdata,
  input  logic        wgt_tvalid,
  output logic        wgt_tready,
  input  logic        wgt_tlast,
  input  logic        wgt_tuser,

  input  logic        busy,
  input  logic        mbist_active,

  output logic [9:0]  mem_we,
  output logic [8:0]  mem_addr,
  output logic [63:0] mem_wdata,
  output logic [9:0]  wgt_valid,
  output logic        err_wgt
);

  localparam logic [3:0] LAST_MEMORY = 4'd9;

  // Port registers
  // wgt_tlast is not needed, because the header gives the length of the block.
  logic        beat_valid;
  logic        beat_header;
  logic [63:0] beat_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= wgt_tvalid && wgt_tready;
    end
  end

  always_ff @(posedge clk) begin
    beat_header <= wgt_tuser;
    beat_data <= wgt_tdata;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wgt_tready <= 1'b0;
    end else begin
      wgt_tready <= !busy && !mbist_active;
    end
  end

  // Header fields
  logic [3:0] header_memory;
  logic [8:0] header_first;
  logic [8:0] header_length;
  logic [9:0] header_end;
  logic       header_good;
  logic       header_whole;

  assign header_memory = beat_data[3:0];
  assign header_first = beat_data[24:16];
  assign header_length = beat_data[40:32];
  assign header_end = {1'b0, header_first} + {1'b0, header_length};
  assign header_good = (header_memory <= LAST_MEMORY) && !header_end[9];
  assign header_whole = (header_first == 9'd0) && (header_length == 9'd511);

  // Block state
  logic       block_active;
  logic [3:0] block_memory;
  logic [8:0] block_address;
  logic [8:0] block_remaining;
  logic       block_whole;
  logic       block_broken;
  logic       new_block;
  logic       data_write;
  logic       data_orphan;
  logic       write_lost;

  assign new_block = beat_valid && beat_header && header_good;
  assign data_write = beat_valid && !beat_header && block_active;
  assign data_orphan = beat_valid && !beat_header && !block_active;

  // A beat taken just before busy or mbist_active rose is written while the
  // SRAMs belong to the layer or the memory test, and the top drops that write.
  // We mark its block broken so that it cannot set wgt_valid. A block that is
  // open while the memory test runs is broken too, because the test overwrites
  // the words it has written so far.
  assign write_lost = (|mem_we) && (busy || mbist_active);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_active <= 1'b0;
      block_memory <= 4'd0;
      block_address <= 9'd0;
      block_remaining <= 9'd0;
      block_whole <= 1'b0;
      block_broken <= 1'b0;
    end else if (beat_valid && beat_header) begin
      block_active <= header_good;
      block_memory <= header_memory;
      block_address <= header_first;
      block_remaining <= header_length;
      block_whole <= header_whole;
      block_broken <= 1'b0;
    end else begin
      if (data_write) begin
        block_address <= block_address + 9'd1;
        block_remaining <= block_remaining - 9'd1;
        if (block_remaining == 9'd0) begin
          block_active <= 1'b0;
        end
      end
      if (write_lost || (block_active && mbist_active)) begin
        block_broken <= 1'b1;
      end
    end
  end

  // Memory writes
  logic mem_write_closes;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_we <= 10'd0;
      mem_write_closes <= 1'b0;
    end else begin
      mem_we <= '0;
      if (data_write) begin
        mem_we[block_memory] <= 1'b1;
      end
      mem_write_closes <= data_write && block_whole && (block_remaining == 9'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (data_write) begin
      mem_addr <= block_address;
      mem_wdata <= beat_data;
    end
  end

  // Valid flags
  // A block closes with its last write, which the top has taken if it is not lost.
  // block_broken still belongs to that block here, since a following header
  // updates it only at the end of this cycle.
  logic [3:0] closed_memory;

  always_ff @(posedge clk) begin
    if (data_write) begin
      closed_memory <= block_memory;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wgt_valid <= 10'd0;
    end else begin
      if (mem_write_closes && !write_lost && !block_broken) begin
        wgt_valid[closed_memory] <= 1'b1;
      end
      if (new_block) begin
        wgt_valid[header_memory] <= 1'b0;
      end

      // The memory test overwrites every word
      if (mbist_active) begin
        wgt_valid <= 10'd0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err_wgt <= 1'b0;
    end else begin
      err_wgt <= (beat_valid && beat_header && !header_good) || data_orphan || write_lost;
    end
  end

endmodule
