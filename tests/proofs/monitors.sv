// Invariant monitors of the split proofs, one per claim, read by prove.py.

// crc_column: the syndrome update reads column on the second cycle after its load
module crc_column_monitor (
  input  logic clk,
  input  logic leaf_load,
  input  logic update,
  output logic holds,
  output logic phase,
  output logic phase_next
);

  assign phase_next = leaf_load ? 1'b0 : !phase;

  always_ff @(posedge clk) begin
    phase <= phase_next;
  end

  assign holds = !update || phase;

endmodule

// divider_overflow: POST_LIMIT after a division reads overflow an odd number of cycles after its load
module divider_overflow_monitor (
  input  logic       clk,
  input  logic       start,
  input  logic [3:0] state,
  input  logic       divide,
  output logic       holds,
  output logic       phase,
  output logic       phase_next
);

  localparam logic [3:0] POST_LIMIT = 4'd7;

  assign phase_next = start ? 1'b0 : !phase;

  always_ff @(posedge clk) begin
    phase <= phase_next;
  end

  assign holds = !(state == POST_LIMIT && divide) || phase;

endmodule

// crc_column_first_cycle: a false claim, kept to show that step 1 fails
module crc_column_first_cycle_monitor (
  input  logic clk,
  input  logic leaf_load,
  input  logic update,
  output logic holds,
  output logic phase,
  output logic phase_next
);

  assign phase_next = leaf_load ? 1'b0 : !phase;

  always_ff @(posedge clk) begin
    phase <= phase_next;
  end

  assign holds = !update || !phase;

endmodule

// divider_overflow_any_limit: a false claim, kept to show that step 1 fails
module divider_overflow_any_limit_monitor (
  input  logic       clk,
  input  logic       start,
  input  logic [3:0] state,
  input  logic       divide,
  output logic       holds,
  output logic       phase,
  output logic       phase_next
);

  localparam logic [3:0] POST_LIMIT = 4'd7;

  logic unused_divide;

  assign unused_divide = divide;
  assign phase_next = start ? 1'b0 : !phase;

  always_ff @(posedge clk) begin
    phase <= phase_next;
  end

  assign holds = state != POST_LIMIT || phase;

endmodule

// leaf_low_limit: the streamed buffer's low limit holds still from leaf_start to every leaf_next.
// The lemmas follow each codeword's sequencer record from its acceptance to its report, which is
// why a third codeword never reaches the streamed buffer during its decode. The record buffers
// are copied here, because the sequencer keeps them in a memory.
module leaf_low_limit_monitor #(
  parameter logic [3:0] MIN_N_LOG = 4'd5
) (
  input  logic       clk,
  input  logic       leaf_start,
  input  logic       leaf_next,
  input  logic [9:0] streamed_low_limit,
  input  logic [9:0] leaf_low_limit,
  input  logic [2:0] decoder_state,
  input  logic       decoder_buf,
  input  logic       decoder_next_buf,
  input  logic [3:0] decoder_n_log,
  input  logic [3:0] streamed_n_log,
  input  logic       release_buf,
  input  logic       execute_valid,
  input  logic       execute_top,
  input  logic       execute_g,
  input  logic [1:0] execute_kind,
  input  logic       execute_top_last,
  input  logic       schedule_running,
  input  logic       schedule_done,
  input  logic [3:0] schedule_size_log,
  input  logic [3:0] schedule_stage,
  input  logic [6:0] schedule_chunk,
  input  logic       schedule_top,
  input  logic       schedule_g,
  input  logic       schedule_select,
  input  logic       schedule_final,
  input  logic [9:0] schedule_leaf,
  input  logic [1:0] buffer_full,
  input  logic       fill_buf,
  input  logic [2:0] fill_state,
  input  logic       request,
  input  logic       accept,
  input  logic       limit_go,
  input  logic       limit_buf,
  input  logic [1:0] record_count,
  input  logic       record_push,
  input  logic       write_ptr,
  input  logic       read_ptr,
  input  logic [3:0] post_state,
  input  logic       result_valid,
  input  logic       result_ready,
  input  logic       request_sampled,
  input  logic       request_lengths,
  input  logic       request_compared,
  input  logic       request_acked,
  input  logic [39:0] descriptor,
  input  logic [3:0] buffer_n_log_0,
  input  logic [3:0] buffer_n_log_1,
  output logic       holds,
  output logic [9:0] shadow,
  output logic [9:0] shadow_next
);

  localparam logic [2:0] ST_IDLE = 3'd0;
  localparam logic [2:0] ST_TAKE = 3'd1;
  localparam logic [2:0] ST_LOAD = 3'd2;
  localparam logic [2:0] ST_RUN = 3'd3;
  localparam logic [2:0] S_REQ = 3'd1;
  localparam logic [2:0] S_PRESET = 3'd2;
  localparam logic [2:0] S_FILL = 3'd3;

  // what the mutant's register holds: last cycle's streamed limit, kept over a leaf_start
  assign shadow_next = leaf_start ? shadow : streamed_low_limit;

  always_ff @(posedge clk) begin
    shadow <= shadow_next;
  end

  // record buffers, and whether the decoder has given its buffer back
  logic record_buf [2];
  logic released;

  always_ff @(posedge clk) begin
    if (record_push) begin
      record_buf[write_ptr] <= fill_buf;
    end
    if (decoder_state == ST_IDLE) begin
      released <= 1'b0;
    end else if (release_buf) begin
      released <= 1'b1;
    end
  end

  logic       busy;
  logic       streaming;
  logic       post_busy;
  logic       filling;
  logic       requesting;
  logic       head_buf;
  logic       second_buf;
  logic       last_buf;
  logic [9:0] half;
  logic [2:0] untaken;
  logic [2:0] records;
  logic [9:0] last_leaf;
  logic       top_done;
  logic [7:0] chunks;
  logic [10:0] low_leaf;

  assign busy = decoder_state != ST_IDLE;
  assign streaming = busy && decoder_state <= ST_RUN;
  assign post_busy = post_state != 4'd0;
  assign filling = fill_state == S_PRESET || fill_state == S_FILL;
  assign requesting = request_sampled || request_lengths || request_compared || request_acked;
  assign untaken = 3'(buffer_full[0]) + 3'(buffer_full[1]) - 3'(busy && buffer_full[decoder_buf]);
  assign records = 3'(busy) + 3'(post_busy) + 3'(filling) + untaken;
  assign head_buf = record_buf[read_ptr];
  assign second_buf = record_buf[!read_ptr];
  assign last_buf = record_buf[!write_ptr];
  assign half = 10'(1 << (schedule_size_log - 4'd1));
  assign last_leaf = 10'((1 << schedule_size_log) - 1);
  assign chunks = 8'(1 << (schedule_stage - 4'd3));
  assign low_leaf = 11'(schedule_leaf) & 11'((1 << schedule_stage) - 1);
  assign top_done = schedule_running && schedule_leaf == half && schedule_stage == schedule_size_log - 4'd1;

  // the codeword of a buffer holds the first record, or the second behind one in post-processing
  logic owns_decoder_buf;
  logic owns_next_buf;

  assign owns_decoder_buf = post_busy ? record_count == 2'd2 && second_buf == decoder_buf
                                      : record_count != 2'd0 && head_buf == decoder_buf;
  assign owns_next_buf = post_busy ? record_count == 2'd2 && second_buf == decoder_next_buf
                                   : record_count != 2'd0 && head_buf == decoder_next_buf;

  logic claim;
  logic schedule_lemmas;
  logic stream_lemmas;
  logic fill_lemmas;
  logic record_lemmas;
  logic release_lemmas;

  assign claim = !leaf_next || shadow == leaf_low_limit;

  assign schedule_lemmas = (!schedule_running || (!schedule_done && schedule_leaf <= last_leaf
                                                  && schedule_stage != 4'd0 && schedule_stage <= schedule_size_log))
                        && (!schedule_running || schedule_top == (schedule_stage == schedule_size_log))
                        && (!schedule_running || !(schedule_stage == schedule_size_log && schedule_g)
                            || schedule_leaf == half)
                        && (!schedule_running || (schedule_stage >= 4'd3 ? {1'b0, schedule_chunk} < chunks
                                                                         : schedule_chunk == 7'd0))
                        && (!(schedule_running && schedule_stage == schedule_size_log)
                            || schedule_leaf == (schedule_g ? half : 10'd0))
                        && (!schedule_running || low_leaf == (schedule_g ? 11'(1 << (schedule_stage - 4'd1)) : 11'd0))
                        && (!(schedule_running && schedule_select)
                            || (schedule_final ? schedule_stage == 4'd1 : schedule_g && schedule_chunk == 7'd0))
                        && (!(schedule_running && schedule_final) || (schedule_select && schedule_leaf == last_leaf))
                        && (!execute_valid || decoder_state == ST_RUN)
                        && (!(execute_valid && execute_top && execute_g)
                            || (schedule_running && schedule_leaf == half
                                && schedule_stage >= schedule_size_log - 4'd1))
                        && (!release_buf || (schedule_running && !released && schedule_leaf == half
                                             && schedule_stage == schedule_size_log - 4'd1));

  assign stream_lemmas = (!schedule_running || decoder_state == ST_RUN)
                      && (!(decoder_state == ST_LOAD || decoder_state == ST_RUN) || leaf_low_limit == streamed_low_limit)
                      && (decoder_state != ST_RUN || shadow == streamed_low_limit)
                      && !(streaming && limit_go && limit_buf == decoder_buf)
                      && !(streaming && accept && fill_buf == decoder_buf);

  assign fill_lemmas = request == (fill_state == S_REQ)
                    && !(accept && buffer_full[fill_buf])
                    && !((fill_state == S_REQ || filling) && buffer_full[fill_buf])
                    && $onehot0({request_sampled, request_lengths, request_compared, request_acked})
                    && (!requesting || fill_state == S_REQ)
                    && (!requesting || record_count <= 2'd1);

  assign record_lemmas = post_state <= 4'd8
                      && (!result_ready || !post_busy)
                      && ((decoder_state == 3'd7) == result_valid)
                      && fill_state <= 3'd4
                      && (write_ptr ^ read_ptr) == record_count[0]
                      && {1'b0, record_count} == records
                      && record_count <= 2'd2
                      && (record_count != 2'd2 || head_buf != second_buf)
                      && (record_count == 2'd0 || (filling ? last_buf == fill_buf : last_buf != fill_buf))
                      && (!busy || owns_decoder_buf)
                      && (busy || !buffer_full[decoder_next_buf] || owns_next_buf)
                      && (!busy || !buffer_full[!decoder_buf] || (record_count == 2'd2 && !post_busy))
                      && (!busy || decoder_buf != decoder_next_buf)
                      && (fill_buf != decoder_next_buf) == untaken[0];

  assign release_lemmas = !((decoder_state == ST_TAKE || decoder_state == ST_LOAD) && released)
                       && (!busy || released || buffer_full[decoder_buf])
                       && (!busy || !released || !buffer_full[decoder_buf])
                       && (!(busy && decoder_state > ST_RUN) || released)
                       && (decoder_state != ST_RUN || schedule_running || schedule_done)
                       && (!(decoder_state == ST_RUN && schedule_done) || released)
                       && (!(decoder_state == ST_TAKE || decoder_state == ST_LOAD)
                           || (streamed_n_log >= 4'd5 && streamed_n_log <= 4'd10))
                       && (!schedule_running || (schedule_size_log >= 4'd5 && schedule_size_log <= 4'd10
                                                 && decoder_n_log == schedule_size_log))
                       && (!(execute_valid && execute_kind == 2'd0 && execute_top && execute_g && execute_top_last)
                           || (!(released || release_buf) && top_done && schedule_chunk == 7'd0))
                       && (!(schedule_running && (schedule_leaf < half
                                                  || (schedule_stage == schedule_size_log && schedule_leaf == half)))
                           || !released)
                       && (!top_done || schedule_chunk != 7'd0
                           || (execute_valid && execute_kind == 2'd0 && execute_top && execute_g && execute_top_last))
                       && (!top_done || schedule_chunk != 7'd1 || release_buf || released)
                       && (!top_done || schedule_chunk < 7'd2 || released)
                       && (!schedule_running || schedule_leaf < half
                           || (schedule_leaf == half && schedule_stage >= schedule_size_log - 4'd1) || released);

  // Code sizes of the descriptor and of every buffer that holds or takes a codeword. A
  // MIN_N_LOG above 5 makes the lemmas false, which step 1 must then reject.
  logic [3:0] descriptor_n_log;
  logic [1:0] size_valid;
  logic       size_lemmas;

  assign descriptor_n_log = descriptor[5:2];
  assign size_valid[0] = buffer_n_log_0 >= MIN_N_LOG && buffer_n_log_0 <= 4'd10;
  assign size_valid[1] = buffer_n_log_1 >= MIN_N_LOG && buffer_n_log_1 <= 4'd10;

  assign size_lemmas = (!request_acked || (descriptor_n_log >= MIN_N_LOG && descriptor_n_log <= 4'd10))
                    && (!(buffer_full[0] || (filling && !fill_buf)) || size_valid[0])
                    && (!(buffer_full[1] || (filling && fill_buf)) || size_valid[1]);

  assign holds = claim && schedule_lemmas && stream_lemmas && fill_lemmas && record_lemmas && release_lemmas
              && size_lemmas;

endmodule

// leaf_low_limit_always: a false claim, kept to show that step 1 fails
module leaf_low_limit_always_monitor (
  input  logic       clk,
  input  logic       leaf_start,
  input  logic       leaf_next,
  input  logic [9:0] streamed_low_limit,
  input  logic [9:0] leaf_low_limit,
  output logic       holds,
  output logic [9:0] shadow,
  output logic [9:0] shadow_next
);

  logic unused_leaf_next;

  assign unused_leaf_next = leaf_next;
  assign shadow_next = leaf_start ? shadow : streamed_low_limit;

  always_ff @(posedge clk) begin
    shadow <= shadow_next;
  end

  assign holds = shadow == leaf_low_limit;

endmodule

// leaf_low_limit_unread: no invariant at all, kept to show that step 2 fails
module leaf_low_limit_unread_monitor (
  input  logic       clk,
  input  logic       leaf_start,
  input  logic       leaf_next,
  input  logic [9:0] streamed_low_limit,
  input  logic [9:0] leaf_low_limit,
  output logic       holds,
  output logic [9:0] shadow,
  output logic [9:0] shadow_next
);

  logic unused_inputs;

  assign unused_inputs = leaf_next ^ ^leaf_low_limit;
  assign shadow_next = leaf_start ? shadow : streamed_low_limit;

  always_ff @(posedge clk) begin
    shadow <= shadow_next;
  end

  assign holds = 1'b1;

endmodule

// bank_wen: no path uses a part of bank 1 that the mutant's extra writes left different, unless
// it is path 1 while inactive
module bank_wen_monitor #(
  parameter int   LIST_SIZE = 7,
  parameter logic ALL_ROWS = 1'b0
) (
  input  logic                             clk,
  input  logic [6:0]                       chosen_row,
  input  logic                             x_out_bank,
  input  logic [LIST_SIZE-1:0]             active,
  input  logic [6:0]                       bank_waddr,
  input  logic [63:0]                      bank_wmask,
  input  logic                             bank_ren,
  input  logic [6:0]                       bank_raddr,
  input  logic                             x_valid,
  input  logic [1:0]                       x_kind,
  input  logic [3:0]                       x_stage,
  input  logic                             x_top,
  input  logic                             x_top_term,
  input  logic                             x_top_half,
  input  logic                             x_bypass,
  input  logic [LIST_SIZE*LIST_SIZE-1:0]   row_select,
  input  logic [LIST_SIZE*LIST_SIZE-1:0]   ps_select,
  input  logic [2*LIST_SIZE-1:0]           cand_valid,
  output logic                             holds,
  output logic [511:0]                     dirty,
  output logic [511:0]                     dirty_next,
  output logic [3:0]                       read_dirty,
  output logic [3:0]                       read_dirty_next,
  output logic                             hold_clean,
  output logic                             hold_clean_next
);

  localparam logic [1:0] KIND_BANK = 2'd0;

  // write parts: low LLR half, high LLR half, low sums, high sums
  logic       written;
  logic [3:0] parts;

  assign written = x_out_bank && active[1];
  assign parts = {bank_wmask[60], bank_wmask[56], bank_wmask[28], bank_wmask[0]};

  // dirty parts of every row, or of one row chosen in the first cycle
  logic [3:0] row_dirty;

  if (ALL_ROWS) begin : g_all
    logic unused_row;

    assign unused_row = ^chosen_row;

    always_comb begin
      dirty_next = dirty;
      for (int i = 0; i < 4; i++) begin
        if (parts[i]) begin
          dirty_next[4*bank_waddr + i] = !written;
        end
      end
    end

    always_ff @(posedge clk) begin
      dirty <= dirty_next;
    end

    assign row_dirty = dirty[4*bank_raddr +: 4];
  end else begin : g_one
    logic       started;
    logic [6:0] row_q;
    logic [6:0] row;
    logic [3:0] watched;
    logic [3:0] watched_next;

    assign row = started ? row_q : chosen_row;

    always_comb begin
      watched_next = watched;
      if (bank_waddr == row) begin
        for (int i = 0; i < 4; i++) begin
          if (parts[i]) begin
            watched_next[i] = !written;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      started <= 1'b1;
      row_q <= row;
      watched <= watched_next;
    end

    assign dirty = '0;
    assign dirty_next = '0;
    assign row_dirty = (bank_raddr == row) ? watched : 4'd0;
  end

  // parts behind the registered read data
  assign read_dirty_next = bank_ren ? row_dirty : read_dirty;

  always_ff @(posedge clk) begin
    read_dirty <= read_dirty_next;
  end

  // path 1's stage 4 outputs, kept for the stage 3 bypass
  assign hold_clean_next = x_valid && (x_kind == KIND_BANK) && (x_stage == 4'd4) && active[1];

  always_ff @(posedge clk) begin
    hold_clean <= hold_clean_next;
  end

  // Path k's select bits sit at LIST_SIZE*(LIST_SIZE-1-k), because the unpacked arrays keep
  // index 0 at the top.
  logic [LIST_SIZE-1:0] row_use;
  logic [LIST_SIZE-1:0] sum_use;
  logic [LIST_SIZE-1:0] bad;
  logic [3:0]           row_parts;
  logic [3:0]           sum_parts;

  assign row_parts = {2'b00, !(x_bypass && x_stage == 4'd3), 1'b1} & read_dirty;
  assign sum_parts = {x_top_half, !x_top_half, 2'b00} & read_dirty;

  always_comb begin
    for (int k = 0; k < LIST_SIZE; k++) begin
      row_use[k] = (x_kind == KIND_BANK) && !x_top && row_select[LIST_SIZE*(LIST_SIZE-1-k) + 1] && (row_parts != 4'd0);
      sum_use[k] = x_top && x_top_term && ps_select[LIST_SIZE*(LIST_SIZE-1-k) + 1] && (sum_parts != 4'd0);
      bad[k] = (row_use[k] || sum_use[k]) && (k != 1 || active[1]);
    end
  end

  // the candidates of a select are those of the active paths
  localparam logic [1:0] KIND_SELECT = 2'd3;

  logic [2*LIST_SIZE-1:0] active_pairs;

  always_comb begin
    for (int k = 0; k < LIST_SIZE; k++) begin
      active_pairs[2*k] = active[k];
      active_pairs[2*k+1] = active[k];
    end
  end

  assign holds = (bad == '0)
               && !(x_valid && x_kind == KIND_BANK && x_bypass && x_stage == 4'd3 && active[1] && !hold_clean)
               && !(x_valid && x_kind == KIND_SELECT && cand_valid != active_pairs);

endmodule

// select_load: the crossbar and the CRC read select_q only in the cycle after a select
module select_load_monitor (
  input  logic clk,
  input  logic select_load,
  input  logic after_select,
  output logic holds,
  output logic fresh,
  output logic fresh_next
);

  assign fresh_next = select_load;

  always_ff @(posedge clk) begin
    fresh <= fresh_next;
  end

  assign holds = !after_select || fresh;

endmodule

// select_load_same_cycle: a false claim, kept to show that step 1 fails
module select_load_same_cycle_monitor (
  input  logic clk,
  input  logic select_load,
  input  logic after_select,
  output logic holds,
  output logic fresh,
  output logic fresh_next
);

  assign fresh_next = select_load;

  always_ff @(posedge clk) begin
    fresh <= fresh_next;
  end

  assign holds = !after_select || select_load;

endmodule
