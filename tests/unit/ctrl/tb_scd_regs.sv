// Register file with the sequencer's counters and clear receiver behind it.

module tb_scd_regs;
  import scd_pkg::*;

  localparam int CORE_HALF = 588;

  // clocks: reg_clk rises with every second core_clk edge, set in the same time step
  logic core_clk = 1'b0;
  logic reg_clk  = 1'b0;

  initial begin
    forever begin
      #CORE_HALF;
      core_clk = 1'b1;
      reg_clk  = 1'b1;
      #CORE_HALF;
      core_clk = 1'b0;
      #CORE_HALF;
      core_clk = 1'b1;
      #CORE_HALF;
      core_clk = 1'b0;
      reg_clk  = 1'b0;
    end
  end

  // resets through the same synchronizers as the top
  logic core_rst_pin = 1'b0;
  logic reg_rst_pin  = 1'b0;
  logic core_rst_n;
  logic reg_rst_n;

  scd_reset_sync u_core_sync (.clk(core_clk), .rst_n_in(core_rst_pin), .rst_n_out(core_rst_n));
  scd_reset_sync u_reg_sync  (.clk(reg_clk),  .rst_n_in(reg_rst_pin),  .rst_n_out(reg_rst_n));

  // AXI4-Lite
  logic        awvalid = 1'b0;
  logic        awready;
  logic [11:0] awaddr  = '0;
  logic        wvalid  = 1'b0;
  logic        wready;
  logic [31:0] wdata   = '0;
  logic [3:0]  wstrb   = '0;
  logic        bvalid;
  logic        bready  = 1'b0;
  logic [1:0]  bresp;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [11:0] araddr  = '0;
  logic        rvalid;
  logic        rready  = 1'b0;
  logic [31:0] rdata;
  logic [1:0]  rresp;

  // register domain to core
  scd_cfg_t              cfg;
  logic                  cfg_enable;
  logic [NUM_CAND-1:0]   cand_enable;
  logic [NUM_CAND*5-1:0] cand_subch;
  logic                  cnt_clear_toggle;
  logic                  cnt_preset_toggle;
  logic [1:0]            cnt_preset_index;
  logic [31:0]           cnt_preset_value;
  logic [31:0]           cnt_decoded;
  logic [31:0]           cnt_crc_fail;
  logic [31:0]           cnt_dropped;
  logic [31:0]           cnt_len_err;
  logic                  status_busy;

  // descriptor requests, all dropped here because CTRL.enable stays 0 for them
  logic      cw_req = 1'b0;
  logic      cw_ack;
  scd_desc_t cw_desc;
  logic      res_ready;
  logic      rpt_valid;
  logic [63:0] rpt_data;
  logic      rpt_last;

  scd_regs u_regs (
    .clk               (reg_clk),
    .rst_n             (reg_rst_n),
    .core_rst_n        (core_rst_n),
    .test_en           (1'b0),
    .axi_awvalid       (awvalid),
    .axi_awready       (awready),
    .axi_awaddr        (awaddr),
    .axi_wvalid        (wvalid),
    .axi_wready        (wready),
    .axi_wdata         (wdata),
    .axi_wstrb         (wstrb),
    .axi_bvalid        (bvalid),
    .axi_bready        (bready),
    .axi_bresp         (bresp),
    .axi_arvalid       (arvalid),
    .axi_arready       (arready),
    .axi_araddr        (araddr),
    .axi_rvalid        (rvalid),
    .axi_rready        (rready),
    .axi_rdata         (rdata),
    .axi_rresp         (rresp),
    .cfg               (cfg),
    .cfg_enable        (cfg_enable),
    .cand_enable       (cand_enable),
    .cand_subch        (cand_subch),
    .cnt_clear_toggle  (cnt_clear_toggle),
    .cnt_preset_toggle (cnt_preset_toggle),
    .cnt_preset_index  (cnt_preset_index),
    .cnt_preset_value  (cnt_preset_value),
    .cnt_decoded       (cnt_decoded),
    .cnt_crc_fail      (cnt_crc_fail),
    .cnt_dropped       (cnt_dropped),
    .cnt_len_err       (cnt_len_err),
    .status_busy       (status_busy)
  );

  scd_sequencer u_sequencer (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .reg_rst_n         (reg_rst_n),
    .test_en           (1'b0),
    .cfg               (cfg),
    .cfg_enable        (cfg_enable),
    .cand_enable       (cand_enable),
    .cand_subch        (cand_subch),
    .cnt_clear_toggle  (cnt_clear_toggle),
    .cnt_preset_toggle (cnt_preset_toggle),
    .cnt_preset_index  (cnt_preset_index),
    .cnt_preset_value  (cnt_preset_value),
    .cnt_decoded       (cnt_decoded),
    .cnt_crc_fail      (cnt_crc_fail),
    .cnt_dropped       (cnt_dropped),
    .cnt_len_err       (cnt_len_err),
    .status_busy       (status_busy),
    .cw_req            (cw_req),
    .cw_stage          (1'b0),
    .cw_cand           (5'd0),
    .cw_buf            (1'b0),
    .cw_ack            (cw_ack),
    .cw_desc           (cw_desc),
    .rr_done           (1'b0),
    .rr_done_buf       (1'b0),
    .rr_len_err        (1'b0),
    .res_valid         (1'b0),
    .res_ready         (res_ready),
    .res_buf           (1'b0),
    .res_crc_ok        (1'b0),
    .res_metric        (12'd0),
    .res_payload       (64'd0),
    .rpt_valid         (rpt_valid),
    .rpt_ready         (1'b1),
    .rpt_data          (rpt_data),
    .rpt_last          (rpt_last)
  );

  int errors = 0;

  task automatic fail(input string what);
    errors++;
    $display("FAIL %0t: %s", $time, what);
  endtask

  // no control output is unknown once each domain has been reset
  bit core_reset_seen = 1'b0;
  bit reg_reset_seen  = 1'b0;

  always @(posedge reg_clk) begin
    if (reg_rst_n === 1'b0) reg_reset_seen <= 1'b1;
  end

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b0) core_reset_seen <= 1'b1;
    if (reg_reset_seen && $isunknown({awready, wready, bvalid, bresp, arready, rvalid, rresp, cfg_enable,
                                      cfg, cand_enable, cand_subch, cnt_clear_toggle,
                                      cnt_preset_toggle})) begin
      fail("unknown register-domain output");
    end
    if (core_reset_seen && reg_reset_seen && $isunknown({cw_ack, res_ready, rpt_valid, rpt_last, status_busy,
                                                         cnt_decoded, cnt_crc_fail, cnt_dropped, cnt_len_err})) begin
      fail("unknown core output");
    end
    if (rvalid && $isunknown(rdata)) fail("unknown read data");
  end

  // expected register file, one word per 4-byte address
  logic [31:0] expected [1024];
  logic [31:0] rw_mask  [1024];

  function automatic bit is_mapped_rw(input int word);
    return rw_mask[word] != '0;
  endfunction

  task automatic init_expected();
    for (int w = 0; w < 1024; w++) begin
      expected[w] = '0;
      rw_mask[w]  = '0;
    end
    expected[0] = 32'h5CD0_0100;
    rw_mask[1]  = 32'h0000_0001;
    rw_mask[8]  = 32'h0000_1FFF;
    rw_mask[9]  = 32'h1713_37FF;
    rw_mask[10] = 32'hFFFF_FFFF;
    rw_mask[11] = 32'h0000_FFFF;
    rw_mask[12] = 32'h0000_0001;
    for (int m = 0; m < 32; m++) begin
      rw_mask[32 + m] = 32'h0000_03FF;
    end
    for (int c = 0; c < NUM_CAND; c++) begin
      rw_mask[64 + c] = 32'h0000_1F01;
    end
  endtask

  // reset values of the register file, with counters and status left alone
  task automatic reset_expected();
    for (int w = 1; w < 1024; w++) begin
      if (is_mapped_rw(w)) begin
        expected[w] = '0;
      end
    end
  endtask

  function automatic logic [31:0] strobe_mask(input logic [3:0] strobe);
    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

  // The master is reset with the register domain and gives up its transfer.
  task automatic abort_master();
    #1;
    awvalid = 1'b0;
    wvalid  = 1'b0;
    bready  = 1'b0;
    arvalid = 1'b0;
    rready  = 1'b0;
  endtask

  // AXI master, driving 1 ps after a clock edge and sampling at the edge
  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe);
    bit aw_done = 0;
    bit w_done  = 0;
    #1;
    awvalid = 1'b1;
    awaddr  = addr;
    wvalid  = 1'b1;
    wdata   = data;
    wstrb   = strobe;
    while (!(aw_done && w_done)) begin
      @(posedge reg_clk);
      if (!reg_rst_pin) begin
        abort_master();
        return;
      end
      if (awvalid && awready) aw_done = 1;
      if (wvalid && wready) w_done = 1;
      #1;
      if (aw_done) awvalid = 1'b0;
      if (w_done) wvalid = 1'b0;
    end
    bready = 1'b1;
    do begin
      @(posedge reg_clk);
      if (!reg_rst_pin) begin
        abort_master();
        return;
      end
    end while (!bvalid);
    if (bresp != 2'b00) fail("write response not OKAY");
    #1;
    bready = 1'b0;
    if (is_mapped_rw(int'(addr[11:2]))) begin
      expected[addr[11:2]] = (expected[addr[11:2]] & ~(strobe_mask(strobe) & rw_mask[addr[11:2]]))
                           | (data & strobe_mask(strobe) & rw_mask[addr[11:2]]);
    end
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data);
    data    = 'x;
    #1;
    arvalid = 1'b1;
    araddr  = addr;
    do begin
      @(posedge reg_clk);
      if (!reg_rst_pin) begin
        abort_master();
        return;
      end
    end while (!arready);
    #1;
    arvalid = 1'b0;
    rready  = 1'b1;
    do begin
      @(posedge reg_clk);
      if (!reg_rst_pin) begin
        abort_master();
        return;
      end
    end while (!rvalid);
    data = rdata;
    if (rresp != 2'b00) fail("read response not OKAY");
    #1;
    rready = 1'b0;
  endtask

  task automatic check_read(input logic [11:0] addr, input logic [31:0] want, input string what);
    logic [31:0] got;
    axi_read(addr, got);
    if (got !== want) begin
      fail($sformatf("%s: read 0x%03h gave 0x%08h, expected 0x%08h", what, addr, got, want));
    end
  endtask

  // every mapped register and a sample of unmapped words
  task automatic check_all(input string what);
    for (int w = 0; w < 128; w++) begin
      if (w >= 2 && w <= 7) continue;
      check_read(12'(4 * w), expected[w], what);
    end
    check_read(12'h200, 32'd0, what);
    check_read(12'hFFC, 32'd0, what);
  endtask

  // active set as the core should see it
  function automatic scd_cfg_t active_from(input logic [31:0] words [1024]);
    scd_cfg_t c;
    c.e1          = words[8][12:0];
    c.w_freq      = words[9][3:0];
    c.w_time      = words[9][7:4];
    c.w_period    = words[9][10:8];
    c.w_dmrs      = words[9][13:12];
    c.w_addmcs    = words[9][17:16];
    c.w_psfch     = words[9][20];
    c.w_reserved  = words[9][26:24];
    c.w_conflict  = words[9][28];
    c.beta8       = words[10];
    c.sci2_max_re = words[11][15:0];
    c.sci2_nmax10 = words[12][0];
    for (int m = 0; m < 32; m++) begin
      c.rate1024[10*m +: 10] = words[32 + m][9:0];
    end
    return c;
  endfunction

  logic [31:0] committed [1024];

  task automatic check_active(input string what);
    scd_cfg_t want;
    want = active_from(committed);
    if (cfg !== want) fail($sformatf("%s: active configuration differs", what));
    for (int c = 0; c < NUM_CAND; c++) begin
      if (cand_enable[c] !== committed[64 + c][0]) fail($sformatf("%s: cand_enable[%0d]", what, c));
      if (cand_subch[5*c +: 5] !== committed[64 + c][12:8]) fail($sformatf("%s: cand_subch[%0d]", what, c));
    end
  endtask

  task automatic commit();
    axi_write(12'h004, {29'd0, 1'b0, 1'b1, expected[1][0]}, 4'b0001);
    committed = expected;
  endtask

  // one dropped codeword, counted in CNT_DROPPED
  task automatic drop_one();
    @(posedge core_clk);
    #1;
    cw_req = 1'b1;
    do @(posedge core_clk); while (!cw_ack);
    if (!cw_desc.drop) fail("request was not dropped");
    #1;
    cw_req = 1'b0;
  endtask

  task automatic drop_many(input int count);
    for (int i = 0; i < count; i++) begin
      drop_one();
    end
  endtask

  task automatic clear_counters();
    axi_write(12'h004, {29'd0, 1'b1, 1'b0, expected[1][0]}, 4'b0001);
    repeat (4) @(posedge core_clk);
  endtask

  // Hold a reset pin low for exactly the specification's 8 core cycles, starting 1 ps after
  // a core edge, which is a register edge or not depending on the phase asked for.
  task automatic pulse_reset(input bit core, input bit register, input bit odd_phase);
    @(posedge reg_clk);
    if (odd_phase) @(posedge core_clk);
    #1;
    if (core) core_rst_pin = 1'b0;
    if (register) reg_rst_pin = 1'b0;
    repeat (8) @(posedge core_clk);
    #1;
    core_rst_pin = 1'b1;
    reg_rst_pin  = 1'b1;
  endtask

  logic [31:0] value;
  logic [31:0] count_before;

  // core edges of the last preset and the last counted drop, seen as the sequencer sees them
  longint core_edges   = 0;
  longint preset_edge  = -1;
  longint drop_edge    = -1;
  logic   preset_level = 1'b0;

  always @(posedge core_clk) begin
    core_edges++;
    if (core_rst_n === 1'b1 && reg_rst_n === 1'b1 && cnt_preset_toggle !== preset_level) begin
      preset_edge = core_edges;
    end
    preset_level = cnt_preset_toggle;
    if (cw_ack === 1'b1 && cw_desc.drop === 1'b1) begin
      drop_edge = core_edges;
    end
  end

  task automatic preset(input int index, input logic [31:0] data);
    axi_write(12'h010 + 12'(4 * index), data, 4'b1111);
  endtask

  int same_edge;
  logic toggle_before;

  initial begin
    init_expected();

    // power-up: both resets, and no handshake while they are active
    awvalid = 1'b1;
    wvalid  = 1'b1;
    arvalid = 1'b1;
    repeat (4) @(posedge core_clk);
    repeat (6) begin
      @(posedge core_clk);
      if (core_rst_n !== 1'b0 || reg_rst_n !== 1'b0) fail("synchronized reset not active");
    end
    repeat (2) @(posedge reg_clk);
    if (awready !== 1'b0 || wready !== 1'b0 || arready !== 1'b0) fail("ready during reset");
    if (bvalid !== 1'b0 || rvalid !== 1'b0) fail("valid during reset");
    awvalid = 1'b0;
    wvalid  = 1'b0;
    arvalid = 1'b0;
    #1;
    core_rst_pin = 1'b1;
    reg_rst_pin  = 1'b1;
    repeat (4) @(posedge reg_clk);
    #1;

    $display("test: reset values");
    // reset values
    committed = expected;
    check_all("reset values");
    check_active("reset values");
    if (cfg_enable !== 1'b0) fail("enable after reset");

    $display("test: RW bits and strobes");
    // every RW bit set, then cleared, byte by byte
    for (int w = 2; w < 128; w++) begin
      if (!is_mapped_rw(w)) continue;
      axi_write(12'(4 * w), 32'hFFFF_FFFF, 4'b1111);
    end
    check_all("all ones");
    for (int b = 0; b < 4; b++) begin
      for (int w = 2; w < 128; w++) begin
        if (!is_mapped_rw(w)) continue;
        axi_write(12'(4 * w), 32'h0000_0000, 4'(1 << b));
      end
      check_all($sformatf("byte %0d cleared", b));
    end

    $display("test: random writes");
    // random writes with random strobes, unmapped words included
    for (int i = 0; i < 600; i++) begin
      int w;
      w = (i % 5 == 0) ? $urandom_range(0, 1023) : $urandom_range(8, 90);
      if (w == 1) continue;
      axi_write(12'(4 * w), $urandom, 4'($urandom));
    end
    check_all("random writes");

    $display("test: commit");
    // nothing reaches the core before commit
    check_active("before commit");
    commit();
    @(posedge core_clk);
    check_active("after commit");
    axi_write(12'h020, 32'h0000_0ABC, 4'b1111);
    axi_write(12'h100, 32'h0000_1501, 4'b1111);
    check_active("shadow written after commit");
    check_read(12'h020, 32'h0000_0ABC, "shadow read back");
    commit();
    check_active("second commit");

    $display("test: CTRL and ID");
    // CTRL: enable is live, pulse bits read 0
    axi_write(12'h004, 32'h0000_0001, 4'b0001);
    if (cfg_enable !== 1'b1) fail("enable not set");
    check_read(12'h004, 32'h0000_0001, "CTRL");
    axi_write(12'h004, 32'h0000_0000, 4'b0010);
    if (cfg_enable !== 1'b1) fail("enable changed by a write without its byte");
    axi_write(12'h004, 32'h0000_0000, 4'b0001);
    check_read(12'h000, 32'h5CD0_0100, "ID");
    axi_write(12'h000, 32'hFFFF_FFFF, 4'b1111);
    check_read(12'h000, 32'h5CD0_0100, "ID after write");

    $display("test: same-cycle read and write");
    // read and write of one register in the same cycle: the read returns the old value
    axi_write(12'h028, 32'h1111_1111, 4'b1111);
    @(posedge reg_clk);
    #1;
    fork
      axi_write(12'h028, 32'h2222_2222, 4'b1111);
      axi_read(12'h028, value);
    join
    if (value !== 32'h1111_1111) fail($sformatf("same-cycle read gave 0x%08h", value));
    check_read(12'h028, 32'h2222_2222, "after same-cycle write");

    $display("test: counters and clear");
    // counters count drops and clear on request, on either phase of the core clock
    // The random writes above may have preset the counters.
    for (int i = 0; i < 4; i++) begin
      preset(i, 32'd0);
    end
    drop_many(5);
    check_read(12'h018, 32'd5, "CNT_DROPPED");
    check_read(12'h010, 32'd0, "CNT_DECODED");
    clear_counters();
    check_read(12'h018, 32'd0, "CNT_DROPPED after clear");
    @(posedge core_clk);
    drop_many(3);
    clear_counters();
    check_read(12'h018, 32'd0, "CNT_DROPPED after clear, odd phase");
    drop_many(1);
    clear_counters();
    check_read(12'h018, 32'd0, "CNT_DROPPED after third clear");

    $display("test: each reset alone");
    // Three clears so far leave the toggle at 1. A reset of either domain alone must not
    // make a clear out of that.
    drop_many(4);
    if (cnt_clear_toggle !== 1'b1) fail("toggle is not at 1 after three clears");
    for (int phase = 0; phase < 2; phase++) begin
      committed = expected;
      pulse_reset(1'b0, 1'b1, phase[0]);
      reset_expected();
      committed = expected;
      repeat (4) @(posedge reg_clk);
      check_read(12'h018, 32'd4, $sformatf("register reset alone, phase %0d", phase));
      check_all("register reset alone");
      check_active("register reset alone");
    end
    for (int phase = 0; phase < 2; phase++) begin
      clear_counters();
      drop_many(2);
      // AXI traffic goes on while the core is in reset
      fork
        pulse_reset(1'b1, 1'b0, phase[0]);
        begin
          axi_write(12'h02C, 32'h0000_1234 + phase, 4'b0011);
          check_read(12'h02C, 32'h0000_1234 + phase, "write during core reset");
          check_read(12'h000, 32'h5CD0_0100, "read during core reset");
        end
      join
      check_read(12'h018, 32'd0, $sformatf("core reset alone, phase %0d", phase));
      drop_many(6);
      repeat (4) @(posedge core_clk);
      check_read(12'h018, 32'd6, $sformatf("no false clear after core reset, phase %0d", phase));
      check_all("configuration kept through core reset");
    end

    $display("test: first access after reset");
    // An access in the first cycle after each reset ends is answered.
    drop_many(1);
    @(posedge reg_clk);
    #1;
    reg_rst_pin = 1'b0;
    repeat (8) @(posedge core_clk);
    #1;
    reg_rst_pin = 1'b1;
    reset_expected();
    committed = expected;
    while (reg_rst_n !== 1'b1) @(posedge reg_clk);
    #1;
    check_read(12'h018, 32'd7, "first read after register reset");
    @(posedge reg_clk);
    #1;
    core_rst_pin = 1'b0;
    repeat (8) @(posedge core_clk);
    #1;
    core_rst_pin = 1'b1;
    while (core_rst_n !== 1'b1) @(posedge core_clk);
    #1;
    drop_one();
    check_read(12'h018, 32'd1, "first request after core reset");

    $display("test: reset in mid-read");
    // register reset in mid-read, then an access right after
    fork
      axi_read(12'h000, value);
      begin
        @(posedge reg_clk);
        #1;
        reg_rst_pin = 1'b0;
      end
    join
    repeat (8) @(posedge core_clk);
    if (rvalid !== 1'b0 || arready !== 1'b0) fail("read channel active in reset");
    #1;
    reg_rst_pin = 1'b1;
    while (reg_rst_n !== 1'b1) @(posedge reg_clk);
    #1;
    check_read(12'h000, 32'h5CD0_0100, "read after reset in mid-read");

    $display("test: resets around a clear");
    // resets in each core cycle around a clear: the counter ends cleared or kept, never
    // cleared a second time by the reset
    for (int offset = 0; offset < 6; offset++) begin
      for (int which = 0; which < 2; which++) begin
        clear_counters();
        drop_many(3);
        count_before = cnt_dropped;
        fork
          clear_counters();
          begin
            repeat (offset) @(posedge core_clk);
            #1;
            if (which == 0) reg_rst_pin = 1'b0;
            else core_rst_pin = 1'b0;
            repeat (8) @(posedge core_clk);
            #1;
            reg_rst_pin  = 1'b1;
            core_rst_pin = 1'b1;
          end
        join
        while (reg_rst_n !== 1'b1 || core_rst_n !== 1'b1) @(posedge core_clk);
        reset_expected();
        committed = expected;
        drop_many(2);
        repeat (4) @(posedge core_clk);
        if (cnt_dropped !== 32'd2 && cnt_dropped !== count_before + 32'd2) begin
          fail($sformatf("reset %0d at offset %0d: CNT_DROPPED %0d", which, offset, cnt_dropped));
        end
        check_read(12'h018, cnt_dropped, "counter read");
      end
    end

    $display("test: counter preset");
    // every counter takes a full-word write, and no other counter moves
    clear_counters();
    for (int i = 0; i < 4; i++) begin
      preset(i, 32'hA5A5_0000 + 32'(i));
    end
    for (int i = 0; i < 4; i++) begin
      check_read(12'h010 + 12'(4 * i), 32'hA5A5_0000 + 32'(i), $sformatf("counter %0d preset", i));
    end
    axi_write(12'h018, 32'h0000_0000, 4'b0111);
    check_read(12'h018, 32'hA5A5_0002, "write without every byte strobe");
    check_all("configuration after presets");

    // a read taken with the write returns the old count, a later one the new
    @(posedge reg_clk);
    #1;
    fork
      preset(1, 32'h0000_0077);
      axi_read(12'h014, value);
    join
    if (value !== 32'hA5A5_0001) fail($sformatf("read with a preset gave 0x%08h", value));
    check_read(12'h014, 32'h0000_0077, "read after a preset");

    // saturation
    preset(2, 32'hFFFF_FFFF);
    drop_one();
    check_read(12'h018, 32'hFFFF_FFFF, "one drop after a preset to 0xFFFF_FFFF");
    preset(2, 32'hFFFF_FFFD);
    drop_many(3);
    check_read(12'h018, 32'hFFFF_FFFF, "three drops after a preset to 0xFFFF_FFFD");
    drop_one();
    check_read(12'h018, 32'hFFFF_FFFF, "drop at saturation");
    check_read(12'h010, 32'hA5A5_0000, "CNT_DECODED beside a saturated counter");

    // clear and preset written back to back: the later write wins
    preset(2, 32'd55);
    clear_counters();
    check_read(12'h018, 32'd0, "clear after a preset");
    clear_counters();
    preset(2, 32'd66);
    check_read(12'h018, 32'd66, "preset after a clear");

    // A drop on the core edge where the preset takes effect is lost, an earlier one is
    // overwritten and a later one is counted. The sweep must hit that edge at least once.
    same_edge = 0;
    for (int offset = 0; offset < 12; offset++) begin
      preset(2, 32'd100);
      fork
        begin
          repeat (2) @(posedge reg_clk);
          preset(2, 32'd200);
        end
        begin
          repeat (offset) @(posedge core_clk);
          drop_one();
        end
      join
      repeat (4) @(posedge core_clk);
      if (drop_edge == preset_edge) same_edge++;
      check_read(12'h018, (drop_edge > preset_edge) ? 32'd201 : 32'd200,
                 $sformatf("drop %0d edges after the preset", drop_edge - preset_edge));
    end
    if (same_edge == 0) fail("no drop fell on the edge of a preset");

    // A preset written during a core reset is dropped, and none appears after it.
    for (int phase = 0; phase < 2; phase++) begin
      preset(2, 32'd9);
      fork
        pulse_reset(1'b1, 1'b0, phase[0]);
        begin
          while (core_rst_n !== 1'b0) @(posedge core_clk);
          toggle_before = cnt_preset_toggle;
          preset(2, 32'd77);
          if (cnt_preset_toggle !== toggle_before) fail("preset toggle moved during core reset");
        end
      join
      while (core_rst_n !== 1'b1) @(posedge core_clk);
      check_read(12'h018, 32'd0, $sformatf("preset during core reset, phase %0d", phase));
      drop_many(2);
      repeat (4) @(posedge core_clk);
      check_read(12'h018, 32'd2, $sformatf("no preset after core reset, phase %0d", phase));
    end

    // A register reset alone keeps the counters, with the toggle at either level.
    for (int phase = 0; phase < 2; phase++) begin
      preset(2, 32'd31 + 32'(phase));
      committed = expected;
      pulse_reset(1'b0, 1'b1, phase[0]);
      reset_expected();
      committed = expected;
      repeat (4) @(posedge reg_clk);
      check_read(12'h018, 32'd31 + 32'(phase), $sformatf("register reset after a preset, phase %0d", phase));
      if (cnt_preset_toggle !== 1'b0) fail("preset toggle not reset");
    end

    // resets in each core cycle around a preset: the counter ends preset, kept or cleared by
    // the core reset, and never preset after the reset
    for (int offset = 0; offset < 6; offset++) begin
      for (int which = 0; which < 2; which++) begin
        preset(2, 32'd500);
        preset(0, 32'd1);
        fork
          preset(2, 32'd600);
          begin
            repeat (offset) @(posedge core_clk);
            #1;
            if (which == 0) reg_rst_pin = 1'b0;
            else core_rst_pin = 1'b0;
            repeat (8) @(posedge core_clk);
            #1;
            reg_rst_pin  = 1'b1;
            core_rst_pin = 1'b1;
          end
        join
        while (reg_rst_n !== 1'b1 || core_rst_n !== 1'b1) @(posedge core_clk);
        reset_expected();
        committed = expected;
        drop_many(2);
        repeat (4) @(posedge core_clk);
        if (which == 1 && (cnt_dropped !== 32'd2 || cnt_decoded !== 32'd0)) begin
          fail($sformatf("core reset at offset %0d: CNT_DROPPED %0d", offset, cnt_dropped));
        end
        if (which == 0 && ((cnt_dropped !== 32'd502 && cnt_dropped !== 32'd602) || cnt_decoded !== 32'd1)) begin
          fail($sformatf("register reset at offset %0d: CNT_DROPPED %0d", offset, cnt_dropped));
        end
        check_read(12'h018, cnt_dropped, "counter read");
      end
    end

    if (errors == 0) begin
      $display("PASS tb_scd_regs");
    end else begin
      $fatal(1, "FAIL tb_scd_regs: %0d errors", errors);
    end
    $finish;
  end

  // a stuck handshake ends the run
  initial begin
    #50ms;
    $fatal(1, "FAIL tb_scd_regs: timeout");
  end

endmodule
