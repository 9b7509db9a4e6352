// Front end of the neck: runs the row jobs in key order and feeds the array.
// The fusion side opens each job once the rows it reads exist and the store
// slot its results take is free, then fuses the job's columns through two
// fusion_swish units into a small FIFO (row 0 goes from the FIFO straight into
// its window). The emit side takes each job with an output row, reads the two
// older window rows, pushes columns into dw_conv every 4 cycles, writes the
// fused row back two columns late and keeps the seam between segments. The
// store side (resampler) keeps the top-down rows and pools the bottom-up rows.
module row_sched
  import bifpn_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  output logic             sched_done,

  output logic             exp_valid,
  output logic [2:0]       exp_node,
  output logic [5:0]       exp_row,
  input  logic             in_valid,
  input  logic [63:0]      in_data,
  output logic             in_pop,

  output logic [1:0]       prm_en,
  output logic [1:0][8:0]  prm_addr,
  input  logic [1:0][63:0] prm_rdata,
  input  logic             bias_en,
  input  logic [9:0]       bias_addr,
  output logic [63:0]      bias_rdata,

  input  logic             blk_free,
  output logic             dw_valid,
  output logic [15:0]      dw_data,
  output logic [3:0]       dw_pixel,
  output logic [3:0]       dw_channel,
  output logic             dw_block_last,
  output logic [2:0]       seg_node,
  output logic [5:0]       seg_row,
  output logic [1:0]       seg_index,
  output logic [4:0]       seg_pixels,
  output logic             seg_row_last,

  input  logic             out_valid,
  input  logic [63:0]      out_data,
  input  logic [2:0]       out_node,
  input  logic [5:0]       out_row,
  input  logic [5:0]       out_pixel,
  input  logic [2:0]       out_og,

  input  logic             bist_en,
  input  logic             bist_men,
  input  logic             bist_we,
  input  logic [9:0]       bist_addr,
  input  logic             bist_data,
  input  logic             bist_cmp,
  output logic             bist_err
);

  localparam int FIFO_DEPTH = 8;
  // Seam words 416 to 431 of the small window macros, two a group
  localparam logic [4:0] SEAM_BASE = 5'b11010;
  localparam int TAG_BITS = 23;

  // Node geometry
  function automatic logic [2:0] width_log2(input logic [2:0] node);
    return 3'(4'd9 - 4'(node_level(node)));
  endfunction

  function automatic logic [6:0] node_width(input logic [2:0] node);
    return 7'd1 << width_log2(node);
  endfunction

  function automatic logic [1:0] last_segment(input logic [2:0] node);
    case (width_log2(node))
      3'd6: return 2'd3;
      3'd5: return 2'd1;
      default: return 2'd0;
    endcase
  endfunction

  function automatic logic signed [10:0] row_weight(input logic [2:0] node);
    return 11'sd1 <<< (node_level(node) - 3'd1);
  endfunction

  // Window placement (doc/front_end.rst, Line-buffer map): P4 and P3 windows
  // in u_lb_big_sram, the others in u_lb_sram[0..1]
  function automatic logic window_big(input logic [2:0] node);
    return node == 3'd2 || node == 3'd3 || node == 3'd4;
  endfunction

  function automatic logic [9:0] window_base(input logic [2:0] node);
    case (node)
      3'd0: return 10'd256;
      3'd1: return 10'd0;
      3'd2: return 10'd512;
      3'd3: return 10'd0;
      3'd4: return 10'd768;
      3'd5: return 10'd128;
      3'd6: return 10'd320;
      default: return 10'd384;
    endcase
  endfunction

  function automatic logic [9:0] window_addr(input logic [2:0] node, input logic [2:0] group,
                                             input logic [6:0] column);
    return window_base(node) + (10'(group) << width_log2(node)) + 10'(column[5:0]);
  endfunction

  // Last fused column of segment k (the zero column W is not fused)
  function automatic logic [6:0] fusion_last(input logic [2:0] node, input logic [1:0] segment);
    logic [6:0] end_column;
    end_column = {segment, 4'd0} + 7'd16;
    if (end_column > node_width(node) - 7'd1) begin
      end_column = node_width(node) - 7'd1;
    end
    return end_column;
  endfunction

  function automatic logic [6:0] emit_last(input logic [2:0] node, input logic [1:0] segment);
    logic [6:0] end_column;
    end_column = {segment, 4'd0} + 7'd16;
    if (end_column > node_width(node)) begin
      end_column = node_width(node);
    end
    return end_column;
  endfunction

  // Slots of the stores (doc/front_end.rst)
  function automatic logic [2:0] td_slots(input logic [2:0] node);
    case (node)
      3'd0: return 3'd4;
      3'd1: return 3'd3;
      default: return 3'd2;
    endcase
  endfunction

  function automatic logic [2:0] pool_slots(input logic [2:0] finer_node);
    return (finer_node == 3'd3) ? 3'd2 : 3'd1;
  endfunction

  // Job order
  logic signed [10:0] node_key [8];
  logic [6:0]         next_job [8];
  logic [7:0]         node_finished;
  logic               job_open;
  logic [2:0]         cand_node;
  logic               cand_valid;
  logic [2:0]         pick_wait;

  for (genvar node = 0; node < 8; node++) begin : g_node_state
    assign node_finished[node] = next_job[node] > node_width(3'(node));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int node = 0; node < 8; node++) begin
        node_key[node] <= 11'(KEY_OFFSET[node]);
        next_job[node] <= '0;
      end
    end else if (start) begin
      for (int node = 0; node < 8; node++) begin
        node_key[node] <= 11'(KEY_OFFSET[node]);
        next_job[node] <= '0;
      end
    end else if (job_open) begin
      node_key[cand_node] <= node_key[cand_node] + row_weight(cand_node);
      next_job[cand_node] <= next_job[cand_node] + 7'd1;
    end
  end

  // Smallest key in three registered rounds; the lower node wins a tie
  logic               round1_valid [4];
  logic [2:0]         round1_node [4];
  logic signed [10:0] round1_key [4];
  logic               round2_valid [2];
  logic [2:0]         round2_node [2];
  logic signed [10:0] round2_key [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int pair = 0; pair < 4; pair++) begin
        round1_valid[pair] <= 1'b0;
      end
      round2_valid[0] <= 1'b0;
      round2_valid[1] <= 1'b0;
      cand_valid <= 1'b0;
    end else begin
      for (int pair = 0; pair < 4; pair++) begin
        round1_valid[pair] <= !node_finished[2*pair] || !node_finished[2*pair+1];
      end
      for (int pair = 0; pair < 2; pair++) begin
        round2_valid[pair] <= round1_valid[2*pair] || round1_valid[2*pair+1];
      end
      cand_valid <= round2_valid[0] || round2_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 4; pair++) begin
      if (!node_finished[2*pair] && (node_finished[2*pair+1] || node_key[2*pair] <= node_key[2*pair+1])) begin
        round1_node[pair] <= 3'(2*pair);
        round1_key[pair] <= node_key[2*pair];
      end else begin
        round1_node[pair] <= 3'(2*pair+1);
        round1_key[pair] <= node_key[2*pair+1];
      end
    end
    for (int pair = 0; pair < 2; pair++) begin
      if (round1_valid[2*pair] && (!round1_valid[2*pair+1] || round1_key[2*pair] <= round1_key[2*pair+1])) begin
        round2_node[pair] <= round1_node[2*pair];
        round2_key[pair] <= round1_key[2*pair];
      end else begin
        round2_node[pair] <= round1_node[2*pair+1];
        round2_key[pair] <= round1_key[2*pair+1];
      end
    end
    if (round2_valid[0] && (!round2_valid[1] || round2_key[0] <= round2_key[1])) begin
      cand_node <= round2_node[0];
    end else begin
      cand_node <= round2_node[1];
    end
  end

  // The candidate and its conditions are stale for four cycles after an open.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_wait <= 3'd4;
    end else if (start || job_open) begin
      pick_wait <= 3'd4;
    end else if (pick_wait != 3'd0) begin
      pick_wait <= pick_wait - 3'd1;
    end
  end

  // Progress and job conditions
  logic [2:0] td_row_done;
  logic [3:0] pool_row_done;
  logic [6:0] td_rows [3];
  logic [6:0] pooled_rows [3:6];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int node = 0; node < 3; node++) begin
        td_rows[node] <= '0;
      end
      for (int node = 3; node < 7; node++) begin
        pooled_rows[node] <= '0;
      end
    end else if (start) begin
      for (int node = 0; node < 3; node++) begin
        td_rows[node] <= '0;
      end
      for (int node = 3; node < 7; node++) begin
        pooled_rows[node] <= '0;
      end
    end else begin
      for (int node = 0; node < 3; node++) begin
        td_rows[node] <= td_rows[node] + 7'(td_row_done[node]);
      end
      for (int node = 3; node < 7; node++) begin
        pooled_rows[node] <= pooled_rows[node] + 7'(pool_row_done[node-3]);
      end
    end
  end

  // Jobs whose fusion reads are all done: opened, less the one in progress
  logic       f_busy;
  logic [2:0] f_node;
  logic [6:0] fused_jobs [8];

  for (genvar node = 0; node < 8; node++) begin : g_fused_jobs
    assign fused_jobs[node] = next_job[node] - 7'(f_busy && f_node == 3'(node));
  end

  function automatic logic td_slot_free(input logic [2:0] node, input logic [6:0] row,
                                        input logic [6:0] finer_done, input logic [6:0] level_done);
    logic [6:0] old_row;
    if (row < 7'(td_slots(node))) begin
      return 1'b1;
    end
    old_row = row - 7'(td_slots(node));
    return finer_done > {old_row[5:0], 1'b1} && level_done > old_row;
  endfunction

  function automatic logic pool_slot_free(input logic [2:0] finer_node, input logic [6:0] finer_row,
                                          input logic [6:0] reader_done);
    logic [6:0] coarse_row;
    coarse_row = finer_row >> 1;
    if (finer_row[0] || coarse_row < 7'(pool_slots(finer_node))) begin
      return 1'b1;
    end
    return reader_done > coarse_row - 7'(pool_slots(finer_node));
  endfunction

  logic [6:0] cand_job;
  logic       cand_reads_ready;
  logic       cand_slot_free;
  logic       cand_ready;

  assign cand_job = next_job[cand_node];

  always_comb begin
    cand_reads_ready = 1'b1;
    if (cand_job < node_width(cand_node)) begin
      case (cand_node)
        3'd1, 3'd2, 3'd3: cand_reads_ready = td_rows[2'(cand_node - 3'd1)] > (cand_job >> 1);
        3'd4: cand_reads_ready = td_rows[2] > cand_job && pooled_rows[3] >= {cand_job[5:0], 1'b0} + 7'd2;
        3'd5: cand_reads_ready = td_rows[1] > cand_job && pooled_rows[4] >= {cand_job[5:0], 1'b0} + 7'd2;
        3'd6: cand_reads_ready = td_rows[0] > cand_job && pooled_rows[5] >= {cand_job[5:0], 1'b0} + 7'd2;
        3'd7: cand_reads_ready = pooled_rows[6] >= {cand_job[5:0], 1'b0} + 7'd2;
        default: cand_reads_ready = 1'b1;
      endcase
    end
  end

  always_comb begin
    cand_slot_free = 1'b1;
    if (cand_job != '0) begin
      case (cand_node)
        3'd0: cand_slot_free = td_slot_free(3'd0, cand_job - 7'd1, fused_jobs[1], fused_jobs[6]);
        3'd1: cand_slot_free = td_slot_free(3'd1, cand_job - 7'd1, fused_jobs[2], fused_jobs[5]);
        3'd2: cand_slot_free = td_slot_free(3'd2, cand_job - 7'd1, fused_jobs[3], fused_jobs[4]);
        3'd7: cand_slot_free = 1'b1;
        default: cand_slot_free = pool_slot_free(cand_node, cand_job - 7'd1, fused_jobs[cand_node + 3'd1]);
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_ready <= 1'b0;
    end else begin
      cand_ready <= cand_reads_ready && cand_slot_free;
    end
  end

  // Fusion side
  typedef enum logic [2:0] {
    F_IDLE,
    F_P7IN,
    F_PICK,
    F_PARAM,
    F_RUN,
    F_DONE
  } f_state_t;

  f_state_t   f_state;
  logic [6:0] f_job;
  logic [1:0] f_k;
  logic [2:0] f_g;
  logic [6:0] f_c;
  logic       f_phase;
  logic       f_unit;
  logic [1:0] p7_row;
  logic [4:0] p7_beat;
  logic [7:0] f_w0;
  logic [7:0] f_w1;
  logic [7:0] f_w2;
  logic [2:0] f_fs;

  logic       queue_full;
  logic       queue_empty;
  logic       direct_idle;
  logic       param_done;
  logic [63:0] param_word;
  logic       read_grant;
  logic [1:0] read_macro;
  logic       load_grant;
  logic       credit_ok;
  logic       f_issue;
  logic       f_item_last;
  logic       f_direct;
  logic       needs_x2;
  logic       f_stored_x0;
  logic [6:0] f_width;
  logic [1:0] f_last_segment;
  logic [6:0] f_end_column;

  assign f_busy = f_state == F_PARAM || f_state == F_RUN;
  assign needs_x2 = f_node >= 3'd4;
  assign f_direct = f_job == '0;

  assign job_open = f_state == F_PICK && pick_wait == 3'd0 && cand_valid && cand_ready
                    && (cand_job == '0 ? direct_idle : !queue_full);

  assign f_item_last = f_c == f_end_column && f_g == 3'd7 && f_k == f_last_segment;
  // P7_out takes no fin_ row: its x0 is P7_in from the store and its x1 the P7 pool.
  assign f_stored_x0 = f_node == 3'd7;
  assign f_issue = f_state == F_RUN && f_phase && (in_valid || f_stored_x0) && credit_ok && (!needs_x2 || read_grant);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f_state <= F_IDLE;
      f_phase <= 1'b0;
      f_unit <= 1'b0;
      p7_row <= '0;
      p7_beat <= '0;
    end else if (start) begin
      f_state <= F_P7IN;
      f_phase <= 1'b0;
      f_unit <= 1'b0;
      p7_row <= '0;
      p7_beat <= '0;
    end else begin
      case (f_state)
        F_P7IN: begin
          if (load_grant) begin
            p7_beat <= p7_beat + 5'd1;
            if (p7_beat == 5'd31) begin
              p7_row <= p7_row + 2'd1;
              if (p7_row == 2'd3) begin
                f_state <= F_PICK;
              end
            end
          end
        end
        F_PICK: begin
          if (node_finished == '1) begin
            f_state <= F_DONE;
          end else if (job_open) begin
            f_state <= F_PARAM;
          end
        end
        F_PARAM: begin
          if (param_done) begin
            f_state <= (f_job < f_width) ? F_RUN : F_PICK;
            f_phase <= 1'b0;
          end
        end
        F_RUN: begin
          if (!f_phase) begin
            if (read_grant) begin
              f_phase <= 1'b1;
            end
          end else if (f_issue) begin
            f_phase <= 1'b0;
            f_unit <= !f_unit;
            if (f_item_last) begin
              f_state <= F_PICK;
            end
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Job registers and the column walk
  always_ff @(posedge clk) begin
    if (job_open) begin
      f_node <= cand_node;
      f_job <= cand_job;
      f_width <= node_width(cand_node);
      f_last_segment <= last_segment(cand_node);
      f_end_column <= fusion_last(cand_node, 2'd0);
    end
    if (f_state == F_PARAM) begin
      f_k <= 2'd0;
      f_g <= 3'd0;
      f_c <= 7'd0;
    end else if (f_issue) begin
      if (f_c == f_end_column) begin
        f_g <= f_g + 3'd1;
        if (f_g == 3'd7) begin
          f_k <= f_k + 2'd1;
          f_end_column <= fusion_last(f_node, f_k + 2'd1);
          f_c <= {f_k + 2'd1, 4'd0} + 7'd1;
        end else begin
          f_c <= (f_k == 2'd0) ? 7'd0 : {f_k, 4'd0} + 7'd1;
        end
      end else begin
        f_c <= f_c + 7'd1;
      end
    end
    if (f_state == F_PARAM && param_done) begin
      f_w0 <= param_word[7:0];
      f_w1 <= param_word[15:8];
      f_w2 <= param_word[23:16];
      f_fs <= param_word[26:24];
    end
  end

  // fin_ beats: P7_in rows first, then the row of each fusing job
  assign exp_valid = f_state == F_P7IN
                     || ((f_state == F_RUN || f_state == F_PARAM) && f_job < f_width && !f_stored_x0);
  assign exp_node = (f_state == F_P7IN) ? 3'(FIN_NODE_P7_IN) : f_node;
  assign exp_row = (f_state == F_P7IN) ? {4'd0, p7_row} : f_job[5:0];
  assign in_pop = (f_state == F_P7IN && load_grant) || (f_issue && !f_stored_x0);

  // Store reads: x1 in phase 0, x2 in phase 1 (bottom-up nodes and P7_out)
  logic read_valid;

  assign read_valid = f_state == F_RUN && (!f_phase || (needs_x2 && (in_valid || f_stored_x0) && credit_ok));

  // Fire pipeline: the x2 data arrives three cycles after the issue
  logic        fire_valid [1:3];
  logic        fire_unit [1:3];
  logic        fire_second [1:3];
  logic [1:0]  fire_macro [1:3];
  logic        fire_direct [1:3];
  logic        fire_stored [1:3];
  logic        x1_valid [1:3];
  logic        x1_unit [1:3];
  logic [1:0]  x1_macro [1:3];
  logic [63:0] x0_word [2];
  logic [63:0] x1_word [2];
  logic [3:0][63:0] store_rdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= 3; stage++) begin
        fire_valid[stage] <= 1'b0;
        x1_valid[stage] <= 1'b0;
      end
    end else begin
      fire_valid[1] <= f_issue;
      x1_valid[1] <= f_state == F_RUN && !f_phase && read_grant;
      for (int stage = 2; stage <= 3; stage++) begin
        fire_valid[stage] <= fire_valid[stage-1];
        x1_valid[stage] <= x1_valid[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    fire_unit[1] <= f_unit;
    fire_second[1] <= needs_x2;
    fire_macro[1] <= read_macro;
    fire_direct[1] <= f_direct;
    fire_stored[1] <= f_stored_x0;
    x1_unit[1] <= f_unit;
    x1_macro[1] <= read_macro;
    for (int stage = 2; stage <= 3; stage++) begin
      fire_unit[stage] <= fire_unit[stage-1];
      fire_second[stage] <= fire_second[stage-1];
      fire_macro[stage] <= fire_macro[stage-1];
      fire_direct[stage] <= fire_direct[stage-1];
      fire_stored[stage] <= fire_stored[stage-1];
      x1_unit[stage] <= x1_unit[stage-1];
      x1_macro[stage] <= x1_macro[stage-1];
    end
    if (f_issue) begin
      x0_word[f_unit] <= in_data;
    end
    if (x1_valid[3]) begin
      x1_word[x1_unit[3]] <= store_rdata[x1_macro[3]];
    end
  end

  // Two fusion units taking steps in turn
  // The weights go to the units straight from the job registers: the next
  // job's parameter word lands at least 3 cycles after the last fire of a job.
  logic [1:0]       fusion_in_valid;
  logic [63:0]      fusion_x0 [2];
  logic [63:0]      fusion_x1 [2];
  logic [63:0]      fusion_x2;
  logic [63:0]      second_word;
  logic [1:0]       fusion_out_valid;
  logic [1:0][63:0] fusion_out_word;
  logic [1:0]       fusion_out_direct;

  assign second_word = fire_second[3] ? store_rdata[fire_macro[3]] : 64'd0;
  assign fusion_x2 = fire_stored[3] ? 64'd0 : second_word;

  for (genvar unit = 0; unit < 2; unit++) begin : g_fusion
    assign fusion_in_valid[unit] = fire_valid[3] && fire_unit[3] == 1'(unit);
    assign fusion_x0[unit] = fire_stored[3] ? x1_word[unit] : x0_word[unit];
    assign fusion_x1[unit] = fire_stored[3] ? second_word : x1_word[unit];

    fusion_swish #(
      .TAG_BITS (1)
    ) u_fusion_swish (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (fusion_in_valid[unit]),
      .in_x0     (fusion_x0[unit]),
      .in_x1     (fusion_x1[unit]),
      .in_x2     (fusion_x2),
      .w0        (f_w0),
      .w1        (f_w1),
      .w2        (f_w2),
      .fs        (f_fs),
      .in_tag    (fire_direct[3]),
      .out_valid (fusion_out_valid[unit]),
      .out_fused (fusion_out_word[unit]),
      .out_tag   (fusion_out_direct[unit])
    );
  end

  // Fused FIFO and the row-0 writer
  logic [64:0] fifo_entry [FIFO_DEPTH];
  logic [2:0]  fifo_write;
  logic [2:0]  fifo_read;
  logic [3:0]  fifo_count;
  logic [3:0]  fifo_credit;
  logic        fifo_push;
  logic [64:0] fifo_push_entry;
  logic        fifo_pop;
  logic        head_direct;
  logic [63:0] head_word;
  logic        e_pop;
  logic        direct_write;

  assign fifo_push = |fusion_out_valid;
  assign fifo_push_entry = fusion_out_valid[1] ? {fusion_out_direct[1], fusion_out_word[1]}
                                               : {fusion_out_direct[0], fusion_out_word[0]};
  assign head_direct = fifo_count != '0 && fifo_entry[fifo_read][64];
  assign head_word = fifo_entry[fifo_read][63:0];
  assign fifo_pop = e_pop || direct_write;
  assign credit_ok = fifo_credit != '0;

  always_ff @(posedge clk) begin
    if (fifo_push) begin
      fifo_entry[fifo_write] <= fifo_push_entry;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_count <= '0;
      fifo_credit <= 4'(FIFO_DEPTH);
    end else if (start) begin
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_count <= '0;
      fifo_credit <= 4'(FIFO_DEPTH);
    end else begin
      if (fifo_push) begin
        fifo_write <= fifo_write + 3'd1;
      end
      if (fifo_pop) begin
        fifo_read <= fifo_read + 3'd1;
      end
      fifo_count <= fifo_count + 4'(fifo_push) - 4'(fifo_pop);
      fifo_credit <= fifo_credit - 4'(f_issue) + 4'(fifo_pop);
    end
  end

  // Row-0 words of one job walk the job's columns in the order they were fused.
  logic [2:0] direct_node;
  logic [1:0] direct_k;
  logic [2:0] direct_g;
  logic [6:0] direct_c;
  logic       direct_busy;
  logic [1:0] direct_last_segment;
  logic       direct_big;
  logic [6:0] direct_end_column;
  logic [9:0] direct_addr;
  logic       e_use_big [2];
  logic       e_use_small [2];
  logic       e_block_big [2];
  logic       e_block_small [2];

  assign direct_addr = window_addr(direct_node, direct_g, direct_c);
  assign direct_write = head_direct && !(direct_big ? e_block_big[0] : e_block_small[0]);
  assign direct_idle = !direct_busy;

  // Busy from the open of a row-0 job to the write of its last word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      direct_busy <= 1'b0;
    end else if (start) begin
      direct_busy <= 1'b0;
    end else if (job_open && cand_job == '0) begin
      direct_busy <= 1'b1;
    end else if (direct_write && direct_c == direct_end_column && direct_g == 3'd7
                 && direct_k == direct_last_segment) begin
      direct_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (job_open && cand_job == '0) begin
      direct_node <= cand_node;
      direct_big <= window_big(cand_node);
      direct_last_segment <= last_segment(cand_node);
      direct_end_column <= fusion_last(cand_node, 2'd0);
      direct_k <= 2'd0;
      direct_g <= 3'd0;
      direct_c <= 7'd0;
    end else if (direct_write) begin
      if (direct_c == direct_end_column) begin
        direct_g <= direct_g + 3'd1;
        if (direct_g == 3'd7) begin
          direct_k <= direct_k + 2'd1;
          direct_end_column <= fusion_last(direct_node, direct_k + 2'd1);
          direct_c <= {direct_k + 2'd1, 4'd0} + 7'd1;
        end else begin
          direct_c <= (direct_k == 2'd0) ? 7'd0 : {direct_k, 4'd0} + 7'd1;
        end
      end else begin
        direct_c <= direct_c + 7'd1;
      end
    end
  end

  // Job queue to the emit side
  logic [13:0] queue_entry [2];
  logic        queue_write;
  logic        queue_read;
  logic [1:0]  queue_count;
  logic        queue_push;
  logic        queue_pop;
  logic [2:0]  queue_head_node;
  logic [6:0]  queue_head_job;
  logic [3:0]  queue_head_ds;

  assign queue_push = f_state == F_PARAM && param_done && f_job != '0;
  assign queue_full = queue_count == 2'd2;
  assign queue_empty = queue_count == 2'd0;
  assign {queue_head_node, queue_head_job, queue_head_ds} = queue_entry[queue_read];

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_entry[queue_write] <= {f_node, f_job, param_word[35:32]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= 1'b0;
      queue_read <= 1'b0;
      queue_count <= '0;
    end else if (start) begin
      queue_write <= 1'b0;
      queue_read <= 1'b0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_write <= !queue_write;
      end
      if (queue_pop) begin
        queue_read <= !queue_read;
      end
      queue_count <= queue_count + 2'(queue_push) - 2'(queue_pop);
    end
  end

  // Emit side
  logic       e_active;
  logic [2:0] e_node;
  logic [6:0] e_job;
  logic [3:0] e_ds;
  logic [1:0] e_k;
  logic [2:0] e_g;
  logic [6:0] e_c;
  logic [1:0] e_p;
  logic       e_first;
  logic       e_go;
  logic       e_fused;
  logic       e_top_rows;
  logic       e_group_last;
  logic       e_job_last;
  logic [1:0] e_need;
  logic       taps_ready;
  logic [6:0] e_width;
  logic [1:0] e_last_segment;
  logic [6:0] e_end_column;
  logic       e_big;
  logic       e_inside;
  logic       e_edge;
  logic       e_back;
  logic       e_seam_column;

  assign e_group_last = e_c == e_end_column;
  assign e_job_last = e_group_last && e_g == 3'd7 && e_k == e_last_segment;
  assign e_need = 2'(e_fused && e_c < e_width) + 2'(e_fused && e_first && e_k == 2'd0);
  assign e_go = e_active && e_p == 2'd0
                && (!e_first || taps_ready)
                && (!e_first || e_g[0] || blk_free)
                && (e_need == 2'd0 || (!head_direct && fifo_count >= 4'(e_need)));
  assign queue_pop = !e_active && !queue_empty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e_active <= 1'b0;
      e_p <= 2'd0;
    end else if (start) begin
      e_active <= 1'b0;
      e_p <= 2'd0;
    end else if (queue_pop) begin
      e_active <= 1'b1;
      e_p <= 2'd0;
    end else if (e_active) begin
      if (e_p != 2'd0 || e_go) begin
        e_p <= e_p + 2'd1;
      end
      if (e_p == 2'd3 && e_job_last) begin
        e_active <= 1'b0;
      end
    end
  end

  // Job constants are taken into registers when the job starts.
  always_ff @(posedge clk) begin
    if (queue_pop) begin
      e_node <= queue_head_node;
      e_job <= queue_head_job;
      e_ds <= queue_head_ds;
      e_width <= node_width(queue_head_node);
      e_fused <= queue_head_job < node_width(queue_head_node);
      e_top_rows <= queue_head_job >= 7'd2;
      e_big <= window_big(queue_head_node);
      e_last_segment <= last_segment(queue_head_node);
      e_end_column <= emit_last(queue_head_node, 2'd0);
      e_k <= 2'd0;
      e_g <= 3'd0;
      e_c <= 7'd1;
      e_first <= 1'b1;
    end else if (e_active && e_p == 2'd3) begin
      e_first <= e_group_last;
      if (e_group_last) begin
        e_g <= e_g + 3'd1;
        if (e_g == 3'd7) begin
          e_k <= e_k + 2'd1;
          e_end_column <= emit_last(e_node, e_k + 2'd1);
          e_c <= {e_k + 2'd1, 4'd0} + 7'd1;
        end else begin
          e_c <= {e_k, 4'd0} + 7'd1;
        end
      end else begin
        e_c <= e_c + 7'd1;
      end
    end
  end

  // Column flags of the step, registered in p0 and used from p1 on
  always_ff @(posedge clk) begin
    if (e_p == 2'd0) begin
      e_inside <= e_c < e_width;
      e_edge <= e_c == e_width;
      e_back <= e_c >= 7'd2;
      e_seam_column <= e_k != e_last_segment && e_c >= e_end_column - 7'd1;
    end
  end

  // Window accesses of this cycle (see the step table in doc/front_end.rst)
  logic       e_read;
  logic [6:0] e_read_column;
  logic       e_write;
  logic [6:0] e_write_column;
  logic [63:0] e_write_word;
  logic [63:0] write_back [3];
  logic [63:0] seam_old;
  logic [63:0] seam_new;
  logic       seam_store;
  logic       seam_fetch_step;
  logic       seam_fetch;
  logic       seam_may_fetch;
  logic       seam_bank;
  logic [8:0] seam_addr;
  logic       seam_new_due;
  logic [1:0][63:0] big_rdata;
  logic [1:0][63:0] small_rdata;
  logic       e_top_bank;

  assign e_top_bank = e_job[0];

  always_comb begin
    e_read = 1'b0;
    e_read_column = e_c;
    e_write = 1'b0;
    e_write_column = e_c - 7'd2;
    e_write_word = write_back[2];
    if (e_active) begin
      case (e_p)
        2'd0: begin
          e_read = e_go && e_first && e_k != 2'd0;
          e_read_column = {e_k, 4'd0} - 7'd1;
        end
        2'd1: begin
          e_read = e_first;
          e_read_column = {1'b0, e_k, 4'd0};
        end
        2'd2: begin
          e_read = e_inside;
          e_write = e_edge && e_fused;
          e_write_column = e_width - 7'd1;
          e_write_word = write_back[0];
        end
        default: begin
          e_write = e_fused && e_back;
        end
      endcase
    end
  end

  assign e_pop = e_active && e_fused && ((e_p == 2'd1 && e_first && e_k == 2'd0) || (e_p == 2'd2 && e_inside));

  // Seam in the window macros
  // The last two fused columns of a group (c = 16k+15 and 16k+16) go to free
  // words of the middle bank's small macro in p3 of their steps, when that bank
  // is idle. The next group's pair is read in p0 and p1 of the group's last
  // step, which reads nothing from the window, and held until its first step.
  assign seam_bank = !e_top_bank;
  assign seam_store = e_active && e_p == 2'd3 && e_seam_column;
  assign seam_fetch_step = e_group_last && ((e_g == 3'd7) ? e_k != e_last_segment : e_k != 2'd0);
  assign seam_fetch = e_active && seam_fetch_step && ((e_p == 2'd0 && e_go) || e_p == 2'd1);
  assign seam_may_fetch = e_active && seam_fetch_step && (e_p == 2'd0 || e_p == 2'd1);

  always_comb begin
    if (seam_store) begin
      seam_addr = {SEAM_BASE, e_g, e_group_last};
    end else begin
      seam_addr = {SEAM_BASE, e_g + 3'd1, e_p[0]};
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_window_use
    logic bank_used;
    logic bank_may_read;
    logic bank_may_use;
    assign bank_used = (e_read && (e_top_rows || 1'(bank) != e_top_bank)) || (e_write && 1'(bank) == e_top_bank);
    assign e_use_big[bank] = bank_used && e_big;
    assign e_use_small[bank] = (bank_used && !e_big) || ((seam_store || seam_fetch) && 1'(bank) == seam_bank);
    // A first step's p0 read depends on the step starting; the row-0 writer
    // keeps off that cycle either way, so it does not wait on the start condition.
    assign bank_may_read = e_active && ((e_p == 2'd0 && e_first && e_k != 2'd0) || (e_p == 2'd1 && e_first)
                                        || (e_p == 2'd2 && e_inside));
    assign bank_may_use = (bank_may_read && (e_top_rows || 1'(bank) != e_top_bank))
                          || (e_write && 1'(bank) == e_top_bank);
    assign e_block_big[bank] = bank_may_use && e_big;
    assign e_block_small[bank] = (bank_may_use && !e_big) || ((seam_store || seam_may_fetch) && 1'(bank) == seam_bank);
  end

  // Write-back registers: fused column c in [0], c-1 in [1], c-2 in [2]
  always_ff @(posedge clk) begin
    if (e_active && e_p == 2'd1 && e_first) begin
      if (e_k == 2'd0) begin
        write_back[0] <= e_fused ? head_word : 64'd0;
        write_back[1] <= write_back[0];
        write_back[2] <= write_back[1];
      end else begin
        write_back[0] <= seam_new;
        write_back[1] <= seam_old;
      end
    end else if (e_active && e_p == 2'd2) begin
      write_back[0] <= (e_fused && e_inside) ? head_word : 64'd0;
      write_back[1] <= write_back[0];
      write_back[2] <= write_back[1];
    end
  end

  // Seam words arrive three cycles after their reads in p0 and p1.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seam_new_due <= 1'b0;
    end else begin
      seam_new_due <= e_active && e_p == 2'd3 && seam_fetch_step;
    end
  end

  always_ff @(posedge clk) begin
    if (e_active && e_p == 2'd3 && seam_fetch_step) begin
      seam_old <= small_rdata[seam_bank];
    end
    if (seam_new_due) begin
      seam_new <= small_rdata[seam_bank];
    end
  end

  // Pushes: the first halo (or zero) column in p3 of a group's first step,
  // the second one (or column 0) a cycle later, the emit two cycles later.
  logic        halo_push;
  logic        halo_rows;
  logic [63:0] halo_bottom;
  logic        pre_push;
  logic        emit_stage;
  logic        emit_push;
  logic        emit_rows;
  logic        emit_top;
  logic        emit_big;
  logic        emit_bank;
  logic [3:0]  emit_ds;
  logic [TAG_BITS-1:0] emit_tag;
  logic [TAG_BITS-1:0] e_tag;
  logic [4:0]  e_pixels;

  assign e_pixels = (e_width >= 7'd16) ? 5'd16 : 5'(e_width);
  assign e_tag = {e_node, e_job[5:0] - 6'd1, e_k, e_pixels, e_k == e_last_segment,
                  e_g[0] && e_group_last, e_g[0], 4'(e_c - 7'd1)};
  assign halo_push = e_active && e_p == 2'd3 && e_first;
  assign halo_rows = e_k != 2'd0;
  assign halo_bottom = (e_k != 2'd0) ? write_back[2] : 64'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pre_push <= 1'b0;
      emit_stage <= 1'b0;
      emit_push <= 1'b0;
    end else begin
      pre_push <= halo_push;
      emit_stage <= e_active && e_p == 2'd3;
      emit_push <= emit_stage;
    end
  end

  // The second push (p0) takes the job constants and its bottom word straight
  // from the emit side, and the emit (p1) its bottom word, because the
  // write-back registers do not shift in p3 and p0 and a job never ends at the
  // step of its second push.
  always_ff @(posedge clk) begin
    if (e_active && e_p == 2'd3) begin
      emit_rows <= e_inside;
      emit_top <= e_top_rows;
      emit_big <= e_big;
      emit_bank <= e_top_bank;
      emit_ds <= e_ds;
      emit_tag <= e_tag;
    end
  end

  // Window read data of the top and middle rows
  function automatic logic [63:0] bank_word(input logic big, input logic bank,
                                            input logic [1:0][63:0] big_words,
                                            input logic [1:0][63:0] small_words);
    return big ? big_words[bank] : small_words[bank];
  endfunction

  logic              push_valid;
  logic [63:0]       push_top;
  logic [63:0]       push_mid;
  logic [63:0]       push_bottom;
  logic              push_emit;
  logic              push_group_start;
  logic [3:0]        push_ds;
  logic [TAG_BITS-1:0] push_tag;

  always_comb begin
    push_valid = halo_push || pre_push || emit_push;
    push_emit = emit_push;
    push_group_start = halo_push;
    push_ds = emit_ds;
    push_tag = emit_tag;
    push_top = '0;
    push_mid = '0;
    push_bottom = '0;
    if (halo_push) begin
      if (halo_rows) begin
        push_top = e_top_rows ? bank_word(e_big, e_top_bank, big_rdata, small_rdata) : 64'd0;
        push_mid = bank_word(e_big, !e_top_bank, big_rdata, small_rdata);
      end
      push_bottom = halo_bottom;
    end else if (pre_push) begin
      push_top = e_top_rows ? bank_word(e_big, e_top_bank, big_rdata, small_rdata) : 64'd0;
      push_mid = bank_word(e_big, !e_top_bank, big_rdata, small_rdata);
      push_bottom = write_back[1];
    end else if (emit_push) begin
      if (emit_rows) begin
        push_top = emit_top ? bank_word(emit_big, emit_bank, big_rdata, small_rdata) : 64'd0;
        push_mid = bank_word(emit_big, !emit_bank, big_rdata, small_rdata);
      end
      push_bottom = write_back[0];
    end
  end

  // Depthwise weights and the parameter port
  logic       tap_target_valid;
  logic [2:0] tap_node;
  logic [2:0] tap_group;
  logic [3:0] tap_issued;
  logic [3:0] tap_loaded;
  logic       tap_loading;
  logic       shadow_busy;
  logic       taps_take;
  logic [2:0] load_node;
  logic [2:0] load_group;

  assign taps_take = e_go && e_first;

  // The next group to start: the emit side's next one, or group 0 of the next job
  always_comb begin
    tap_target_valid = 1'b0;
    tap_node = e_node;
    tap_group = e_g + 3'd1;
    if (e_active && !(e_g == 3'd7 && e_k == e_last_segment)) begin
      tap_target_valid = 1'b1;
    end else if (!queue_empty) begin
      tap_target_valid = 1'b1;
      tap_node = queue_head_node;
      tap_group = 3'd0;
    end
  end

  // Parameter requests, one register; the array's bias reads take the port first
  logic       request_valid;
  logic       request_bank;
  logic [8:0] request_addr;
  logic       request_tap;
  logic [3:0] request_index;
  logic       request_served;
  logic       bias_bank;
  logic       return_valid [1:2];
  logic       return_tap [1:2];
  logic [3:0] return_index [1:2];
  logic       return_bank [1:2];
  logic       bias_bank_delay [1:2];
  logic       param_requested;
  logic       tap_request;
  logic [8:0] tap_addr;
  logic       param_request;

  assign bias_bank = bias_addr[9];
  assign request_served = request_valid && !(bias_en && bias_bank == request_bank);
  assign tap_request = tap_loading && tap_issued != 4'd9;
  assign tap_addr = 9'({load_node[1:0], 6'd0}) + 9'({load_node[1:0], 3'd0}) + 9'({load_group, 3'd0}) + 9'(load_group)
                    + 9'(tap_issued);
  assign param_request = f_state == F_PARAM && !param_requested;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      param_requested <= 1'b0;
      tap_issued <= '0;
    end else if (start) begin
      request_valid <= 1'b0;
      param_requested <= 1'b0;
      tap_issued <= '0;
    end else begin
      if (!request_valid || request_served) begin
        request_valid <= tap_request || param_request;
      end
      if ((!request_valid || request_served) && !tap_request && param_request) begin
        param_requested <= 1'b1;
      end else if (param_done) begin
        param_requested <= 1'b0;
      end
      if ((!request_valid || request_served) && tap_request) begin
        tap_issued <= tap_issued + 4'd1;
      end else if (!tap_loading) begin
        tap_issued <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!request_valid || request_served) begin
      if (tap_request) begin
        request_bank <= load_node[2];
        request_addr <= tap_addr;
        request_tap <= 1'b1;
        request_index <= tap_issued;
      end else begin
        request_bank <= f_node[2];
        request_addr <= 9'd352 + 9'(f_node[1:0]);
        request_tap <= 1'b0;
        request_index <= '0;
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      if (bias_en && bias_bank == 1'(bank)) begin
        prm_en[bank] = 1'b1;
        prm_addr[bank] = bias_addr[8:0];
      end else begin
        prm_en[bank] = request_valid && request_bank == 1'(bank);
        prm_addr[bank] = request_addr;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid[1] <= 1'b0;
      return_valid[2] <= 1'b0;
    end else begin
      return_valid[1] <= request_served;
      return_valid[2] <= return_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    return_tap[1] <= request_tap;
    return_index[1] <= request_index;
    return_bank[1] <= request_bank;
    return_tap[2] <= return_tap[1];
    return_index[2] <= return_index[1];
    return_bank[2] <= return_bank[1];
    bias_bank_delay[1] <= bias_bank;
    bias_bank_delay[2] <= bias_bank_delay[1];
  end

  assign bias_rdata = prm_rdata[bias_bank_delay[2]];
  assign param_done = return_valid[2] && !return_tap[2];
  assign param_word = prm_rdata[return_bank[2]];

  // Tap loads into dw_conv's second weight set
  logic       kw_valid;
  logic [3:0] kw_tap;
  logic [63:0] kw_data;

  assign kw_valid = return_valid[2] && return_tap[2];
  assign kw_tap = return_index[2];
  assign kw_data = prm_rdata[return_bank[2]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_loading <= 1'b0;
      tap_loaded <= '0;
      taps_ready <= 1'b0;
      shadow_busy <= 1'b0;
    end else if (start) begin
      tap_loading <= 1'b0;
      tap_loaded <= '0;
      taps_ready <= 1'b0;
      shadow_busy <= 1'b0;
    end else begin
      if (!tap_loading && !taps_ready && !shadow_busy && tap_target_valid) begin
        tap_loading <= 1'b1;
        tap_loaded <= '0;
      end else if (tap_loading && kw_valid) begin
        tap_loaded <= tap_loaded + 4'd1;
        if (tap_loaded == 4'd8) begin
          tap_loading <= 1'b0;
          taps_ready <= 1'b1;
        end
      end
      if (taps_take) begin
        taps_ready <= 1'b0;
        shadow_busy <= 1'b1;
      end else if (emit_push && shadow_busy) begin
        shadow_busy <= 1'b0;
      end
    end
  end

  // The target is held while its words load, so the address stays that group's.
  always_ff @(posedge clk) begin
    if (!tap_loading && !taps_ready && !shadow_busy && tap_target_valid) begin
      load_node <= tap_node;
      load_group <= tap_group;
    end
  end

  // Depthwise unit and its output to the array
  logic              dw_out_valid;
  logic [15:0]       dw_out_data;
  logic [1:0]        dw_out_pair;
  logic [TAG_BITS-1:0] dw_out_tag;

  dw_conv #(
    .TAG_BITS (TAG_BITS)
  ) u_dw_conv (
    .clk              (clk),
    .rst_n            (rst_n),
    .push_valid       (push_valid),
    .push_top         (push_top),
    .push_mid         (push_mid),
    .push_bottom      (push_bottom),
    .push_emit        (push_emit),
    .push_group_start (push_group_start),
    .push_tag         (push_tag),
    .kw_valid         (kw_valid),
    .kw_tap           (kw_tap),
    .kw_data          (kw_data),
    .ds               (push_ds),
    .dw_valid         (dw_out_valid),
    .dw_data          (dw_out_data),
    .dw_pair          (dw_out_pair),
    .dw_tag           (dw_out_tag)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dw_valid <= 1'b0;
    end else begin
      dw_valid <= dw_out_valid;
    end
  end

  always_ff @(posedge clk) begin
    dw_data <= dw_out_data;
    dw_pixel <= dw_out_tag[3:0];
    dw_channel <= {dw_out_tag[4], dw_out_pair, 1'b0};
    dw_block_last <= dw_out_tag[5] && dw_out_pair == 2'd3;
    {seg_node, seg_row, seg_index, seg_pixels, seg_row_last} <= dw_out_tag[TAG_BITS-1:6];
  end

  // Emits in flight, for the end of the layer
  logic [3:0] emits_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emits_pending <= '0;
    end else begin
      emits_pending <= emits_pending + 4'(emit_stage) - 4'(dw_out_valid && dw_out_pair == 2'd3);
    end
  end

  // Store side
  logic [3:0]       store_en;
  logic [3:0]       store_we;
  logic [3:0][8:0]  store_addr;
  logic [3:0][63:0] store_wdata;
  logic             store_idle;

  resampler u_resampler (
    .clk           (clk),
    .rst_n         (rst_n),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_node      (out_node),
    .out_row       (out_row),
    .out_pixel     (out_pixel),
    .out_og        (out_og),
    .read_valid    (read_valid),
    .read_node     (f_node),
    .read_second   (f_phase),
    .read_row      (f_job[5:0]),
    .read_group    (f_g),
    .read_column   (f_c[5:0]),
    .read_grant    (read_grant),
    .read_macro    (read_macro),
    .load_valid    (f_state == F_P7IN && in_valid),
    .load_row      (p7_row),
    .load_beat     (p7_beat),
    .load_data     (in_data),
    .load_grant    (load_grant),
    .store_en      (store_en),
    .store_we      (store_we),
    .store_addr    (store_addr),
    .store_wdata   (store_wdata),
    .store_rdata   (store_rdata),
    .td_row_done   (td_row_done),
    .pool_row_done (pool_row_done),
    .idle          (store_idle)
  );

  // Window macro requests and the eight line-buffer macros
  logic [1:0]       big_en;
  logic [1:0]       small_en;
  logic             big0_we;
  logic [9:0]       big0_addr;
  logic [63:0]      big0_wdata;
  logic             small0_we;
  logic [8:0]       small0_addr;
  logic [63:0]      small0_wdata;
  logic             bank1_we;
  logic [9:0]       bank1_addr;
  logic [63:0]      bank1_wdata;
  logic [9:0]       e_read_addr;
  logic [9:0]       e_write_addr;

  assign e_read_addr = window_addr(e_node, e_g, e_read_column);
  assign e_write_addr = window_addr(e_node, e_g, e_write_column);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      big_en <= '0;
      small_en <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        big_en[bank] <= e_use_big[bank] || (direct_write && bank == 0 && direct_big);
        small_en[bank] <= e_use_small[bank] || (direct_write && bank == 0 && !direct_big);
      end
    end
  end

  // Bank 0 macros are shared with the row-0 writer, so each has its own request.
  always_ff @(posedge clk) begin
    if (e_big && e_write && !e_top_bank) begin
      big0_we <= 1'b1;
      big0_addr <= e_write_addr;
      big0_wdata <= e_write_word;
    end else if (e_big && e_read) begin
      big0_we <= 1'b0;
      big0_addr <= e_read_addr;
    end else begin
      big0_we <= 1'b1;
      big0_addr <= direct_addr;
      big0_wdata <= head_word;
    end
    if (!e_big && e_write && !e_top_bank) begin
      small0_we <= 1'b1;
      small0_addr <= e_write_addr[8:0];
      small0_wdata <= e_write_word;
    end else if (!e_big && e_read) begin
      small0_we <= 1'b0;
      small0_addr <= e_read_addr[8:0];
    end else if ((seam_store || seam_fetch) && !seam_bank) begin
      small0_we <= seam_store;
      small0_addr <= seam_addr;
      small0_wdata <= write_back[0];
    end else begin
      small0_we <= 1'b1;
      small0_addr <= direct_addr[8:0];
      small0_wdata <= head_word;
    end
  end

  // Bank 1 serves the emit side and the seam only, never both of its macros in
  // one cycle, so one request drives both and the enables pick the macro.
  always_ff @(posedge clk) begin
    if (e_write && e_top_bank) begin
      bank1_we <= 1'b1;
      bank1_addr <= e_write_addr;
      bank1_wdata <= e_write_word;
    end else if (e_read) begin
      bank1_we <= 1'b0;
      bank1_addr <= e_read_addr;
    end else if ((seam_store || seam_fetch) && seam_bank) begin
      bank1_we <= seam_store;
      bank1_addr <= {1'b0, seam_addr};
      bank1_wdata <= write_back[0];
    end
  end

  logic [7:0] macro_bist_err;

  for (genvar bank = 0; bank < 2; bank++) begin : g_lb_big_sram
    sram_sp_1024x64 u_lb_big_sram (
      .clk       (clk),
      .en        (big_en[bank]),
      .we        ((bank == 0) ? big0_we : bank1_we),
      .addr      ((bank == 0) ? big0_addr : bank1_addr),
      .wdata     ((bank == 0) ? big0_wdata : bank1_wdata),
      .rdata     (big_rdata[bank]),
      .bist_en   (bist_en),
      .bist_men  (bist_men),
      .bist_we   (bist_we),
      .bist_addr (bist_addr),
      .bist_data (bist_data),
      .bist_cmp  (bist_cmp),
      .bist_err  (macro_bist_err[6+bank])
    );
  end

  for (genvar index = 0; index < 6; index++) begin : g_lb_sram
    logic        en;
    logic        we;
    logic [8:0]  addr;
    logic [63:0] wdata;
    logic [63:0] rdata;

    if (index < 2) begin : g_window
      assign en = small_en[index];
      assign we = (index == 0) ? small0_we : bank1_we;
      assign addr = (index == 0) ? small0_addr : bank1_addr[8:0];
      assign wdata = (index == 0) ? small0_wdata : bank1_wdata;
      assign small_rdata[index] = rdata;
    end else begin : g_store
      assign en = store_en[index-2];
      assign we = store_we[index-2];
      assign addr = store_addr[index-2];
      assign wdata = store_wdata[index-2];
      assign store_rdata[index-2] = rdata;
    end

    sram_sp_512x64 u_lb_sram (
      .clk       (clk),
      .en        (en),
      .we        (we),
      .addr      (addr),
      .wdata     (wdata),
      .rdata     (rdata),
      .bist_en   (bist_en),
      .bist_men  (bist_men),
      .bist_we   (bist_we),
      .bist_addr (bist_addr),
      .bist_data (bist_data),
      .bist_cmp  (bist_cmp),
      .bist_err  (macro_bist_err[index])
    );
  end

  assign bist_err = |macro_bist_err;

  // End of the layer
  assign sched_done = f_state == F_DONE && !e_active && queue_empty && fifo_count == '0
                      && !fire_valid[1] && !fire_valid[2] && !fire_valid[3] && !direct_busy
                      && !pre_push && !emit_stage && !emit_push && emits_pending == '0 && !dw_out_valid
                      && store_idle && !out_valid;

  // Checks
  // A window macro serves the emit side or a row-0 write, never both.
  window_single_access_a: assert property (@(posedge clk) disable iff (!rst_n)
    !(direct_write && (direct_big ? e_use_big[0] : e_use_small[0])));

  bank1_single_macro_a: assert property (@(posedge clk) disable iff (!rst_n)
    !(big_en[1] && small_en[1]));

  // The emit side reads and writes the two banks in different cycles.
  emit_bank_access_a: assert property (@(posedge clk) disable iff (!rst_n)
    !(e_read && e_write));

  // A top-down row goes only into a slot whose old row has been read by all its jobs.
  logic td_slot_live_ok;
  logic pool_slot_live_ok;
  logic td_read_ok;
  logic pool_read_ok;
  logic row_start;

  assign row_start = out_valid && out_pixel == '0 && out_og == '0;

  always_comb begin
    case (out_node)
      3'd0: td_slot_live_ok = td_slot_free(3'd0, {1'b0, out_row}, fused_jobs[1], fused_jobs[6]);
      3'd1: td_slot_live_ok = td_slot_free(3'd1, {1'b0, out_row}, fused_jobs[2], fused_jobs[5]);
      3'd2: td_slot_live_ok = td_slot_free(3'd2, {1'b0, out_row}, fused_jobs[3], fused_jobs[4]);
      default: td_slot_live_ok = 1'b1;
    endcase
    case (out_node)
      3'd3: pool_slot_live_ok = pool_slot_free(3'd3, {1'b0, out_row}, fused_jobs[4]);
      3'd4: pool_slot_live_ok = pool_slot_free(3'd4, {1'b0, out_row}, fused_jobs[5]);
      3'd5: pool_slot_live_ok = pool_slot_free(3'd5, {1'b0, out_row}, fused_jobs[6]);
      3'd6: pool_slot_live_ok = pool_slot_free(3'd6, {1'b0, out_row}, fused_jobs[7]);
      default: pool_slot_live_ok = 1'b1;
    endcase
  end

  td_slot_live_a: assert property (@(posedge clk) disable iff (!rst_n)
    !row_start || td_slot_live_ok);

  // A pool row starts only in a slot whose old row has been fused by its node.
  pool_slot_live_a: assert property (@(posedge clk) disable iff (!rst_n)
    !row_start || pool_slot_live_ok);

  // Fusion reads find their rows complete: top-down rows written, pool rows fully pooled.
  always_comb begin
    case (f_node)
      3'd1, 3'd2, 3'd3: td_read_ok = td_rows[2'(f_node - 3'd1)] > (f_job >> 1);
      3'd4: td_read_ok = td_rows[2] > f_job;
      3'd5: td_read_ok = td_rows[1] > f_job;
      3'd6: td_read_ok = td_rows[0] > f_job;
      default: td_read_ok = 1'b1;
    endcase
    case (f_node)
      3'd4: pool_read_ok = pooled_rows[3] >= {f_job[5:0], 1'b0} + 7'd2;
      3'd5: pool_read_ok = pooled_rows[4] >= {f_job[5:0], 1'b0} + 7'd2;
      3'd6: pool_read_ok = pooled_rows[5] >= {f_job[5:0], 1'b0} + 7'd2;
      3'd7: pool_read_ok = pooled_rows[6] >= {f_job[5:0], 1'b0} + 7'd2;
      default: pool_read_ok = 1'b1;
    endcase
  end

  td_read_complete_a: assert property (@(posedge clk) disable iff (!rst_n)
    !(read_grant && !f_phase) || td_read_ok);
  pool_read_complete_a: assert property (@(posedge clk) disable iff (!rst_n)
    !(read_grant && f_phase) || pool_read_ok);

  fifo_bounds_a: assert property (@(posedge clk) disable iff (!rst_n)
    !(fifo_push && fifo_count == 4'(FIFO_DEPTH) && !fifo_pop) && !(fifo_pop && fifo_count == '0));
  // A fire in stage 1 or 2 would take the next job's weights.
  fusion_params_held_a: assert property (@(posedge clk) disable iff (!rst_n)
    !(f_state == F_PARAM && param_done && (fire_valid[1] || fire_valid[2])));
  fusion_one_output_a: assert property (@(posedge clk) disable iff (!rst_n)
    !(fusion_out_valid[0] && fusion_out_valid[1]));
  fin_pop_valid_a: assert property (@(posedge clk) disable iff (!rst_n)
    !in_pop || in_valid);
  fifo_one_reader_a: assert property (@(posedge clk) disable iff (!rst_n)
    !(e_pop && direct_write));

endmodule
