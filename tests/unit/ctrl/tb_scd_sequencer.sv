// Sequencer against vectors from the reference model: descriptors, report words and counters.
module tb_scd_sequencer;
  import scd_pkg::*;

  localparam int CORE_HALF = 588;

  logic clk = 1'b0;

  always #CORE_HALF clk = !clk;

  logic rst_n     = 1'b0;
  logic reg_rst_n = 1'b0;

  // configuration and candidate list, driven as the register file's levels
  scd_cfg_t              cfg         = '0;
  logic                  cfg_enable  = 1'b0;
  logic [NUM_CAND-1:0]   cand_enable = '0;
  logic [NUM_CAND*5-1:0] cand_subch  = '0;

  logic [31:0] cnt_decoded;
  logic [31:0] cnt_crc_fail;
  logic [31:0] cnt_dropped;
  logic [31:0] cnt_len_err;
  logic        status_busy;

  logic        cw_req   = 1'b0;
  logic        cw_stage = 1'b0;
  logic [4:0]  cw_cand  = '0;
  logic        cw_buf   = 1'b0;
  logic        cw_ack;
  scd_desc_t   cw_desc;

  logic        rr_done     = 1'b0;
  logic        rr_done_buf = 1'b0;
  logic        rr_len_err  = 1'b0;

  logic        res_valid   = 1'b0;
  logic        res_ready;
  logic        res_buf     = 1'b0;
  logic        res_crc_ok  = 1'b0;
  logic [11:0] res_metric  = '0;
  logic [63:0] res_payload = '0;

  logic        rpt_valid;
  logic        rpt_ready = 1'b0;
  logic [63:0] rpt_data;
  logic        rpt_last;

  scd_sequencer u_sequencer (
    .clk               (clk),
    .rst_n             (rst_n),
    .reg_rst_n         (reg_rst_n),
    .test_en           (1'b0),
    .cfg               (cfg),
    .cfg_enable        (cfg_enable),
    .cand_enable       (cand_enable),
    .cand_subch        (cand_subch),
    .cnt_clear_toggle  (1'b0),
    .cnt_preset_toggle (1'b0),
    .cnt_preset_index  (2'd0),
    .cnt_preset_value  (32'd0),
    .cnt_decoded       (cnt_decoded),
    .cnt_crc_fail      (cnt_crc_fail),
    .cnt_dropped       (cnt_dropped),
    .cnt_len_err       (cnt_len_err),
    .status_busy       (status_busy),
    .cw_req            (cw_req),
    .cw_stage          (cw_stage),
    .cw_cand           (cw_cand),
    .cw_buf            (cw_buf),
    .cw_ack            (cw_ack),
    .cw_desc           (cw_desc),
    .rr_done           (rr_done),
    .rr_done_buf       (rr_done_buf),
    .rr_len_err        (rr_len_err),
    .res_valid         (res_valid),
    .res_ready         (res_ready),
    .res_buf           (res_buf),
    .res_crc_ok        (res_crc_ok),
    .res_metric        (res_metric),
    .res_payload       (res_payload),
    .rpt_valid         (rpt_valid),
    .rpt_ready         (rpt_ready),
    .rpt_data          (rpt_data),
    .rpt_last          (rpt_last)
  );

  int errors = 0;

  task automatic fail(input string what);
    errors++;
    if (errors < 20) $display("FAIL %0t: %s", $time, what);
  endtask

  // vectors: a configuration line (C), a request with its descriptor (R), and for every
  // request that is not dropped a result with its report words (D)
  typedef struct {
    bit                    is_config;
    scd_cfg_t              cfg;
    logic                  enable;
    logic [NUM_CAND-1:0]   cand_enable;
    logic [NUM_CAND*5-1:0] cand_subch;
    bit                    wait_idle;
    logic                  stage;
    logic [4:0]            cand;
    scd_desc_t             desc;
  } step_t;

  typedef struct {
    logic        crc_ok;
    logic        len_err;
    logic [11:0] metric;
    logic [63:0] payload;
    logic [63:0] header;
  } result_t;

  step_t   steps[$];
  result_t results[$];
  result_t reports[$];
  logic [31:0] expected_decoded;
  logic [31:0] expected_crc_fail;
  logic [31:0] expected_dropped;
  logic [31:0] expected_len_err;

  task automatic load_vectors(input string path);
    int    fd;
    int    got;
    string kind;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("FAIL tb_scd_sequencer: cannot open %s", path);
      $finish;
    end
    while (!$feof(fd)) begin
      got = $fscanf(fd, "%s", kind);
      if (got != 1) break;
      if (kind == "C") begin
        step_t s;
        s.is_config = 1;
        got = $fscanf(fd, "%h %h %h %h\n", s.cfg, s.enable, s.cand_enable, s.cand_subch);
        steps.push_back(s);
      end else if (kind == "R") begin
        step_t s;
        int    wait_idle;
        int    stage;
        int    cand;
        s.is_config = 0;
        got = $fscanf(fd, "%d %d %d %h\n", wait_idle, stage, cand, s.desc);
        s.wait_idle = wait_idle != 0;
        s.stage     = stage[0];
        s.cand      = 5'(cand);
        steps.push_back(s);
      end else if (kind == "D") begin
        result_t r;
        got = $fscanf(fd, "%h %h %h %h %h\n", r.crc_ok, r.len_err, r.metric, r.payload, r.header);
        results.push_back(r);
        reports.push_back(r);
      end else if (kind == "N") begin
        got = $fscanf(fd, "%h %h %h %h\n", expected_decoded, expected_crc_fail, expected_dropped,
                      expected_len_err);
      end else begin
        $display("FAIL tb_scd_sequencer: bad line kind %s", kind);
        $finish;
      end
    end
    $fclose(fd);
  endtask

  // Handshake partners. Each drives 1 ps after an edge and samples at the edge.
  int pending_results = 0;
  int reports_seen = 0;
  int reports_due = 0;
  bit next_buffer = 1'b0;

  // results come back in request order, each after its buffer's fill completes
  initial begin
    @(posedge rst_n);
    forever begin
      result_t r;
      bit      buffer;
      wait (pending_results > 0);
      r = results.pop_front();
      buffer = result_buffer.pop_front();
      repeat ($urandom_range(0, 6)) @(posedge clk);
      #1;
      rr_done     = 1'b1;
      rr_done_buf = buffer;
      rr_len_err  = r.len_err;
      @(posedge clk);
      #1;
      rr_done = 1'b0;
      repeat ($urandom_range(0, 20)) @(posedge clk);
      #1;
      res_valid   = 1'b1;
      res_buf     = buffer;
      res_crc_ok  = r.crc_ok;
      res_metric  = r.metric;
      res_payload = r.payload;
      do @(posedge clk); while (!res_ready);
      #1;
      res_valid = 1'b0;
      pending_results--;
    end
  end

  bit result_buffer[$];

  // Report receiver with random back-pressure, and now and then a long stall that must
  // fill the report queue. The directed part at the end drives rpt_ready itself.
  bit receiver_on = 1'b1;
  int cycle = 0;

  initial begin
    forever begin
      @(posedge clk);
      cycle++;
      if (!receiver_on) continue;
      if (rpt_valid && rpt_ready) begin
        if (reports.size() == 0) begin
          fail("report word without a codeword");
        end else if (!rpt_last) begin
          if (rpt_data !== reports[0].header) begin
            fail($sformatf("report %0d header 0x%016h, expected 0x%016h", reports_seen, rpt_data,
                           reports[0].header));
          end
        end else begin
          if (rpt_data !== reports[0].payload) begin
            fail($sformatf("report %0d payload 0x%016h, expected 0x%016h", reports_seen, rpt_data,
                           reports[0].payload));
          end
          void'(reports.pop_front());
          reports_seen++;
        end
      end
      #1;
      rpt_ready = (cycle % 1500 >= 400) && ($urandom_range(0, 3) != 0);
    end
  end

  // reports accepted and not yet sent, at most
  int held = 0;
  int most_held = 0;

  always @(posedge clk) begin
    if (receiver_on) begin
      held = held + int'(res_valid && res_ready) - int'(rpt_valid && rpt_ready && rpt_last);
      if (held > most_held) most_held = held;
    end
  end

  // No control output is unknown once the reset has been applied, nor a descriptor or
  // report word while it is offered.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) reset_seen <= 1'b1;
    if (reset_seen && rst_n) begin
      if ($isunknown({cw_ack, res_ready, rpt_valid, rpt_last, status_busy})) fail("unknown control output");
      if ($isunknown({cnt_decoded, cnt_crc_fail, cnt_dropped, cnt_len_err})) fail("unknown counter");
      if (cw_ack && $isunknown(cw_desc)) fail("unknown descriptor");
      if (rpt_valid && $isunknown(rpt_data)) fail("unknown report word");
    end
  end

  // every header is followed by its payload word
  logic expect_last = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      expect_last <= 1'b0;
    end else if (rpt_valid && rpt_ready) begin
      if (rpt_last !== expect_last) fail("rpt_last out of place");
      expect_last <= !expect_last;
    end
  end

  // requests in vector order
  task automatic run_steps();
    foreach (steps[i]) begin
      step_t s;
      s = steps[i];
      if (s.is_config) begin
        @(posedge clk);
        #1;
        cfg         = s.cfg;
        cfg_enable  = s.enable;
        cand_enable = s.cand_enable;
        cand_subch  = s.cand_subch;
        continue;
      end
      if (s.wait_idle) begin
        while (reports_seen != reports_due) @(posedge clk);
        #1;
      end
      repeat ($urandom_range(0, 3)) @(posedge clk);
      #1;
      cw_req   = 1'b1;
      cw_stage = s.stage;
      cw_cand  = s.cand;
      cw_buf   = next_buffer;
      do @(posedge clk); while (!cw_ack);
      if (cw_desc.drop !== s.desc.drop) begin
        fail($sformatf("step %0d: drop %b, expected %b", i, cw_desc.drop, s.desc.drop));
      end else if (!s.desc.drop && cw_desc !== s.desc) begin
        fail($sformatf("step %0d: descriptor 0x%h, expected 0x%h", i, cw_desc, s.desc));
      end
      if (!s.desc.drop) begin
        result_buffer.push_back(next_buffer);
        next_buffer = !next_buffer;
        pending_results++;
        reports_due++;
      end
      #1;
      cw_req = 1'b0;
    end
  endtask

  // Result path: edges from accepting a result to the first report word, taken as the
  // report's push plus the two edges through an empty queue with rpt_ready high.
  int since_accept = 0;
  int worst_latency = 0;

  always @(posedge clk) begin
    if (res_valid && res_ready) begin
      since_accept <= 1;
    end else begin
      since_accept <= since_accept + 1;
    end
    if (u_sequencer.report_push && (since_accept + 2 > worst_latency)) begin
      worst_latency <= since_accept + 2;
    end
  end

  // The worked example of the plan: format 2-A, beta_idx 1 (beta8 = 28), one DMRS port and
  // MCS 6 (rate1024 = 120) give E2 = 1,764. With all widths 0 the format field is at a_3.
  task automatic example_pool();
    @(posedge clk);
    #1;
    cfg                  = '0;
    cfg.e1               = 13'd200;
    cfg.beta8            = 32'h0000_1C00;
    cfg.sci2_max_re      = 16'hFFFF;
    cfg.rate1024[60 +: 10] = 10'd120;
    cfg_enable           = 1'b1;
    cand_enable          = '1;
    cand_subch           = '0;
    cand_subch[0 +: 5]   = 5'd9;
  endtask

  task automatic request(input logic stage, input logic [4:0] cand, output scd_desc_t desc);
    @(posedge clk);
    #1;
    cw_req   = 1'b1;
    cw_stage = stage;
    cw_cand  = cand;
    cw_buf   = next_buffer;
    do @(posedge clk); while (!cw_ack);
    desc = cw_desc;
    if (!desc.drop) next_buffer = !next_buffer;
    #1;
    cw_req = 1'b0;
  endtask

  task automatic example_result(input logic buffer);
    #1;
    rr_done     = 1'b1;
    rr_done_buf = buffer;
    rr_len_err  = 1'b0;
    @(posedge clk);
    #1;
    rr_done     = 1'b0;
    res_valid   = 1'b1;
    res_buf     = buffer;
    res_crc_ok  = 1'b1;
    res_metric  = 12'd17;
    res_payload = {3'b000, 2'b00, 2'b01, 1'b0, 5'b00110, 51'd0};
    do @(posedge clk); while (!res_ready);
    #1;
    res_valid = 1'b0;
  endtask

  // Core reset alone between the two words of a report: the report is lost, the queue,
  // counters and second-stage entries are cleared, and the next request works.
  task automatic core_reset_in_mid_report();
    scd_desc_t desc;
    logic      buffer;
    receiver_on = 1'b0;
    #1;
    rpt_ready = 1'b0;
    example_pool();

    buffer = next_buffer;
    request(1'b0, 5'd0, desc);
    if (desc.drop || desc.a != 7'd13 || desc.e != 13'd200) fail("example first stage descriptor");
    example_result(buffer);
    while (!rpt_valid) @(posedge clk);
    if (rpt_data !== 64'h0098_0446_C08D_06E4) begin
      fail($sformatf("example header 0x%016h", rpt_data));
    end
    #1;
    rpt_ready = 1'b1;
    @(posedge clk);
    #1;
    rpt_ready = 1'b0;
    rst_n = 1'b0;
    @(posedge clk);
    repeat (7) begin
      @(posedge clk);
      if (rpt_valid !== 1'b0 || res_ready !== 1'b0 || cw_ack !== 1'b0) fail("handshake active in reset");
    end
    #1;
    rst_n     = 1'b1;
    rpt_ready = 1'b1;
    next_buffer = 1'b0;
    @(posedge clk);
    if (rpt_valid !== 1'b0) fail("report survived the core reset");
    if (cnt_decoded !== 32'd0 || cnt_dropped !== 32'd0 || status_busy !== 1'b0) fail("state after reset");

    request(1'b1, 5'd0, desc);
    if (!desc.drop) fail("second stage decoded with an entry from before the reset");

    buffer = next_buffer;
    request(1'b0, 5'd0, desc);
    example_result(buffer);
    while (!(rpt_valid && rpt_last)) @(posedge clk);
    request(1'b1, 5'd0, desc);
    if (desc.drop || desc.e != 13'd1764 || desc.a != 7'd35 || desc.n_log != 4'd9 || desc.mode != MODE_REPEAT) begin
      fail($sformatf("example second stage descriptor 0x%h", desc));
    end
  endtask

  initial begin
    string path;
    if (!$value$plusargs("vectors=%s", path)) path = "sequencer.vec";
    load_vectors(path);
    $display("vectors: %0d steps, %0d results", steps.size(), results.size());

    repeat (4) @(posedge clk);
    #1;
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    repeat (2) @(posedge clk);

    run_steps();
    while (reports_seen != reports_due) @(posedge clk);
    repeat (6) @(posedge clk);

    if (status_busy !== 1'b0) fail("busy after the last report");
    if (cnt_decoded !== expected_decoded) fail($sformatf("CNT_DECODED %0d", cnt_decoded));
    if (cnt_crc_fail !== expected_crc_fail) fail($sformatf("CNT_CRC_FAIL %0d", cnt_crc_fail));
    if (cnt_dropped !== expected_dropped) fail($sformatf("CNT_DROPPED %0d", cnt_dropped));
    if (cnt_len_err !== expected_len_err) fail($sformatf("CNT_LEN_ERR %0d", cnt_len_err));

    $display("result to first report word: %0d cycles at most", worst_latency);
    if (worst_latency > 30) fail("result path longer than 30 cycles");
    $display("reports accepted and not yet sent: %0d at most", most_held);
    if (most_held < 2) fail("the report queue never held two reports");

    core_reset_in_mid_report();

    if (errors == 0) begin
      $display("PASS tb_scd_sequencer: %0d reports, %0d drops", expected_decoded, expected_dropped);
    end else begin
      $fatal(1, "FAIL tb_scd_sequencer: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200ms;
    $fatal(1, "FAIL tb_scd_sequencer: timeout");
  end

endmodule
