// Sequencer: answers each codeword's descriptor request, keeps what the codeword needs until
// its result comes back, and turns the result into a two-word report. A first-stage result
// that passes CRC has its SCI format 1-A fields extracted, and the second-stage length is
// derived with a sequential divider and stored for that candidate's second-stage codeword.
// Results return in the order of the accepted first beats, so the per-codeword records form
// a two-entry queue, and a new request waits while both entries are taken.
module scd_sequencer
  import scd_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  reg_rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  // Clock gates are inferred from the enables, so no gate here takes the test enable.
  input  logic                  test_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  scd_cfg_t              cfg,
  input  logic                  cfg_enable,
  input  logic [NUM_CAND-1:0]   cand_enable,
  input  logic [NUM_CAND*5-1:0] cand_subch,
  input  logic                  cnt_clear_toggle,
  input  logic                  cnt_preset_toggle,
  input  logic [1:0]            cnt_preset_index,
  input  logic [31:0]           cnt_preset_value,
  output logic [31:0]           cnt_decoded,
  output logic [31:0]           cnt_crc_fail,
  output logic [31:0]           cnt_dropped,
  output logic [31:0]           cnt_len_err,
  output logic                  status_busy,
  input  logic                  cw_req,
  input  logic                  cw_stage,
  input  logic [4:0]            cw_cand,
  input  logic                  cw_buf,
  output logic                  cw_ack,
  output scd_desc_t             cw_desc,
  input  logic                  rr_done,
  input  logic                  rr_done_buf,
  input  logic                  rr_len_err,
  input  logic                  res_valid,
  output logic                  res_ready,
  input  logic                  res_buf,
  input  logic                  res_crc_ok,
  input  logic [11:0]           res_metric,
  input  logic [63:0]           res_payload,
  output logic                  rpt_valid,
  input  logic                  rpt_ready,
  output logic [63:0]           rpt_data,
  output logic                  rpt_last
);

  localparam int RECORDS = 2;

  typedef struct packed {
    logic       buffer;
    logic       stage;
    logic [4:0] cand;
    logic [4:0] subch;
    logic [6:0] a;
    logic [3:0] n_log;
    logic [5:0] format_offset;
  } record_t;

  // second-stage parameters per candidate
  logic           param_valid  [NUM_CAND];
  logic           param_format [NUM_CAND];
  logic [E_W-1:0] param_e2     [NUM_CAND];

  // descriptor
  logic       record_free;
  logic       capture;
  logic       descriptor_busy;
  logic [4:0] desc_subch;
  logic [5:0] desc_format_offset;

  scd_descriptor u_descriptor (
    .clk           (clk),
    .rst_n         (rst_n),
    .slot_free     (record_free),
    .cfg           (cfg),
    .cfg_enable    (cfg_enable),
    .cand_enable   (cand_enable),
    .cand_subch    (cand_subch),
    .param_valid   (param_valid),
    .param_format  (param_format),
    .param_e2      (param_e2),
    .cw_req        (cw_req),
    .cw_stage      (cw_stage),
    .cw_cand       (cw_cand),
    .capture       (capture),
    .busy          (descriptor_busy),
    .cw_ack        (cw_ack),
    .cw_desc       (cw_desc),
    .subch         (desc_subch),
    .format_offset (desc_format_offset)
  );

  // codeword records
  record_t      record_q          [RECORDS];
  logic [31:0]  record_beta8_q    [RECORDS];
  logic [15:0]  record_max_re_q   [RECORDS];
  logic [319:0] record_rate1024_q [RECORDS];
  logic         write_ptr_q;
  logic         read_ptr_q;
  logic [1:0]   record_count_q;

  logic         record_push;
  logic         record_pop;
  record_t      head;

  assign record_free = record_count_q != 2'(RECORDS);
  assign record_push = cw_ack && !cw_desc.drop;
  assign head        = record_q[read_ptr_q];

  // The derivation inputs are sampled with the request, the rest once the descriptor is known.
  always_ff @(posedge clk) begin
    if (capture) begin
      record_beta8_q[write_ptr_q]    <= cfg.beta8;
      record_max_re_q[write_ptr_q]   <= cfg.sci2_max_re;
      record_rate1024_q[write_ptr_q] <= cfg.rate1024;
    end
    if (record_push) begin
      record_q[write_ptr_q] <= '{
        buffer:        cw_buf,
        stage:         cw_desc.stage,
        cand:          cw_desc.cand,
        subch:         desc_subch,
        a:             cw_desc.a,
        n_log:         cw_desc.n_log,
        format_offset: desc_format_offset
      };
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q    <= 1'b0;
      read_ptr_q     <= 1'b0;
      record_count_q <= '0;
    end else begin
      if (record_push) begin
        write_ptr_q <= !write_ptr_q;
      end
      if (record_pop) begin
        read_ptr_q <= !read_ptr_q;
      end
      record_count_q <= record_count_q + 2'(record_push) - 2'(record_pop);
    end
  end

  // length errors per channel buffer
  logic buffer_len_err_q [2];

  always_ff @(posedge clk) begin
    if (rr_done) begin
      buffer_len_err_q[rr_done_buf] <= rr_len_err;
    end
  end

  // result handling
  typedef enum logic [3:0] {
    POST_IDLE,
    POST_EXTRACT,
    POST_SELECT,
    POST_PRODUCT,
    POST_SUM,
    POST_LOAD,
    POST_DIVIDE,
    POST_LIMIT,
    POST_FINISH
  } post_state_t;

  post_state_t state_q;
  post_state_t state_next;

  logic        accept;
  logic        divide;
  logic        divide_q;
  logic        divide_done;
  logic        fifo_room_next;
  logic        fifo_busy;
  logic        report_push;

  assign accept      = res_valid && res_ready;
  assign report_push = state_q == POST_FINISH;
  assign record_pop  = report_push;

  always_comb begin
    state_next = state_q;
    case (state_q)
      POST_IDLE:    if (accept) state_next = POST_EXTRACT;
      POST_EXTRACT: state_next = POST_SELECT;
      POST_SELECT:  state_next = POST_PRODUCT;
      POST_PRODUCT: state_next = POST_SUM;
      POST_SUM:     state_next = POST_LOAD;
      POST_LOAD:    state_next = divide_q ? POST_DIVIDE : POST_LIMIT;
      POST_DIVIDE:  if (divide_done) state_next = POST_LIMIT;
      POST_LIMIT:   state_next = POST_FINISH;
      default:      state_next = POST_IDLE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q   <= POST_IDLE;
      res_ready <= 1'b0;
    end else begin
      state_q   <= state_next;
      res_ready <= (state_next == POST_IDLE) && fifo_room_next;
    end
  end

  // Results come back in request order, so the head record must name the result's buffer.
  always_ff @(posedge clk) begin
    if (rst_n && accept) begin
      assert ((record_count_q != '0) && (res_buf == head.buffer));
    end
  end

  // decoder result
  logic        crc_ok_q;
  logic        len_err_q;
  logic [11:0] metric_q;
  logic [63:0] payload_q;
  logic [5:0]  format_offset_q;

  always_ff @(posedge clk) begin
    if (accept) begin
      crc_ok_q        <= res_crc_ok;
      len_err_q       <= buffer_len_err_q[res_buf];
      metric_q        <= res_metric;
      payload_q       <= res_payload;
      format_offset_q <= head.format_offset;
    end
  end

  // SCI format 1-A fields after the second-stage format field's offset
  logic [1:0]  format_q;
  logic [1:0]  beta_index_q;
  logic        dmrs_q;
  logic [4:0]  mcs_q;

  logic [9:0]  fields;

  assign fields = 10'(({payload_q, 10'd0} << format_offset_q) >> 64);

  always_ff @(posedge clk) begin
    if (state_q == POST_EXTRACT) begin
      format_q     <= fields[9:8];
      beta_index_q <= fields[7:6];
      dmrs_q       <= fields[5];
      mcs_q        <= fields[4:0];
    end
  end

  // second-stage length, Q' = min(ceil(K2 * beta8 * 64 / rate1024), sci2_max_re)
  logic [9:0]  rate_q;
  logic [7:0]  beta_offset_q;
  logic [15:0] max_re_q;
  logic [14:0] k2_beta8_q;
  logic [21:0] dividend_q;
  logic [6:0]  k2;
  logic        divide_overflow;
  logic [11:0] quotient;

  assign k2     = format_q[0] ? 7'd72 : 7'd59;
  assign divide = !head.stage && crc_ok_q && !format_q[1] && (rate_q != 10'd0);

  always_ff @(posedge clk) begin
    if (state_q == POST_SELECT) begin
      rate_q        <= record_rate1024_q[read_ptr_q][10*mcs_q +: 10];
      beta_offset_q <= record_beta8_q[read_ptr_q][8*beta_index_q +: 8];
      max_re_q      <= record_max_re_q[read_ptr_q];
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == POST_PRODUCT) begin
      k2_beta8_q <= 15'(k2) * 15'(beta_offset_q);
      divide_q   <= divide;
    end
  end

  // Adding rate - 1 before the division gives the ceiling.
  always_ff @(posedge clk) begin
    if (state_q == POST_SUM) begin
      dividend_q <= {k2_beta8_q, 6'b000000} + 22'(rate_q) - 22'd1;
    end
  end

  scd_divider #(
    .DIVIDEND_W (22),
    .DIVISOR_W  (10),
    .QUOTIENT_W (12)
  ) u_divider (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    ((state_q == POST_LOAD) && divide_q),
    .dividend (dividend_q),
    .divisor  (rate_q),
    .done     (divide_done),
    .overflow (divide_overflow),
    .quotient (quotient)
  );

  // A quotient of 4,096 or more gives E2 past 8,191 unless the RE limit cuts it, so
  // the divider only flags it and the bound stands in for its value.
  logic [15:0] q_bounded;
  logic [15:0] q_prime;
  logic [16:0] e2_full;
  logic        params_valid_q;
  logic [12:0] e2_q;

  assign q_bounded = {3'b000, divide_overflow, quotient};
  assign q_prime   = (max_re_q < q_bounded) ? max_re_q : q_bounded;
  assign e2_full   = {q_prime, 1'b0};

  always_ff @(posedge clk) begin
    if (state_q == POST_LIMIT) begin
      params_valid_q <= divide_q && (q_prime < 16'd4096) && (e2_full >= 17'(k2));
      e2_q           <= e2_full[12:0];
    end
  end

  // report words
  logic [26:0] first_stage_fields;
  logic [63:0] header;

  assign first_stage_fields = (!head.stage && crc_ok_q)
                            ? {format_q, beta_index_q, dmrs_q, mcs_q, params_valid_q, 3'b000,
                               params_valid_q ? e2_q : 13'd0}
                            : 27'd0;

  assign header = {1'b0, head.stage, head.cand, head.subch, crc_ok_q, len_err_q, metric_q,
                   head.a, head.n_log, first_stage_fields};

  scd_report_fifo #(
    .DEPTH (2)
  ) u_report_fifo (
    .clk          (clk),
    .rst_n        (rst_n),
    .push         (report_push),
    .push_header  (header),
    .push_payload (payload_q),
    .room_next    (fifo_room_next),
    .busy         (fifo_busy),
    .rpt_valid    (rpt_valid),
    .rpt_ready    (rpt_ready),
    .rpt_data     (rpt_data),
    .rpt_last     (rpt_last)
  );

  // Every first-stage report replaces its candidate's entry, so a failed or unusable
  // first stage leaves no parameters behind.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < NUM_CAND; c++) begin
        param_valid[c] <= 1'b0;
      end
    end else if (report_push && !head.stage) begin
      param_valid[head.cand] <= params_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (report_push && !head.stage) begin
      param_format[head.cand] <= format_q[0];
      param_e2[head.cand]     <= e2_q;
    end
  end

  // counter clear from the register domain
  logic toggle_seen_q;
  logic clear_event;

  always_ff @(posedge clk) begin
    toggle_seen_q <= cnt_clear_toggle;
  end

  // While either reset is active the copy follows the toggle without an event, so a
  // reset of one domain alone never clears the counters by accident.
  assign clear_event = rst_n && reg_rst_n && (cnt_clear_toggle != toggle_seen_q);

  // counter preset from the register domain, under the same rule
  logic preset_seen_q;
  logic preset_event;

  always_ff @(posedge clk) begin
    preset_seen_q <= cnt_preset_toggle;
  end

  assign preset_event = rst_n && reg_rst_n && (cnt_preset_toggle != preset_seen_q);

  // saturating counters
  logic [31:0] count_q     [4];
  logic [3:0]  count_event;

  assign count_event = {
    report_push && len_err_q,
    cw_ack && cw_desc.drop,
    report_push && !crc_ok_q,
    report_push
  };

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (!rst_n || clear_event) begin
        count_q[i] <= '0;
      end else if (preset_event && (cnt_preset_index == 2'(i))) begin
        count_q[i] <= cnt_preset_value;
      end else if (count_event[i]) begin
        count_q[i] <= count_q[i] + 32'(count_q[i] != '1);
      end
    end
  end

  assign cnt_decoded  = count_q[0];
  assign cnt_crc_fail = count_q[1];
  assign cnt_dropped  = count_q[2];
  assign cnt_len_err  = count_q[3];

  // status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_busy <= 1'b0;
    end else begin
      status_busy <= cw_req || descriptor_busy || (record_count_q != '0) || (state_q != POST_IDLE)
                  || fifo_busy;
    end
  end

endmodule
