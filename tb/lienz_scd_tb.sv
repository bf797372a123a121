// Self-checking top-level testbench of lienz_scd
module lienz_scd_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_BEATS = 1 << 20;
  localparam int MAX_REPORT_WORDS = 1 << 16;
  localparam int MAX_REG_WRITES = 1 << 12;
  localparam int MAX_CODEWORDS = 1 << 14;
  localparam int RESET_CYCLES = 8;
  localparam int RESET_WINDOW_EDGES = 3;
  localparam int DRAIN_TIMEOUT = 20000;
  localparam int STALL_TIMEOUT = 50000;
  localparam int SETTLE_CYCLES = 200;
  localparam int AXI_TIMEOUT = 1000;
  localparam int LIMIT_512 = 1900;
  localparam int LIMIT_1024 = 3900;
  localparam int INDEX_PERIOD_FIRST = 2;
  localparam int INDEX_PERIOD_SECOND = 9;
  localparam int REQUEST_DELAY = 2;
  localparam int DESCRIPTOR_DELAY = 4;
  localparam int SCAN_DELAY = 2;
  localparam int SCAN_PIPELINE = 5;
  localparam int MASK_DELAY = 2;
  localparam int PUSH_DELAY = 7;
  localparam int DIVIDER_DELAY = 13;
  localparam int HEADER_DELAY = 2;
  localparam int ERROR_LIMIT = 20;
  localparam int CLEAR_SWEEP = 24;
  localparam int CLEAR_DELAY = 12;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_CNT_DECODED = 12'h010;
  localparam logic [11:0] ADDR_CNT_CRC_FAIL = 12'h014;
  localparam logic [11:0] ADDR_CNT_DROPPED = 12'h018;
  localparam logic [11:0] ADDR_CNT_LEN_ERR = 12'h01C;
  localparam logic [11:0] ADDR_POOL_E1 = 12'h020;
  localparam logic [11:0] ADDR_POOL_WIDTHS = 12'h024;
  localparam logic [11:0] ADDR_POOL_BETA = 12'h028;
  localparam logic [11:0] ADDR_POOL_SCI2_RE = 12'h02C;
  localparam logic [11:0] ADDR_POOL_CODING = 12'h030;
  localparam logic [11:0] ADDR_RATE = 12'h080;
  localparam logic [11:0] ADDR_CAND = 12'h100;
  localparam logic [31:0] ID_VALUE = 32'h5CD0_0100;

  localparam logic [31:0] CTRL_ENABLE = 32'h1;
  localparam logic [31:0] CTRL_COMMIT = 32'h2;
  localparam logic [31:0] CTRL_CLEAR = 32'h4;

  localparam int RNG_MAIN = 0;
  localparam int RNG_LLR = 1;
  localparam int RNG_REPORT = 2;
  localparam int RNG_AXI = 3;
  localparam int RNG_BUS = 4;
  localparam int RNG_BACKGROUND = 5;

  // Run options
  string test_name = "random";
  string case_list = "smoke";
  string case_names [$];
  string case_name;
  string case_root = "tests/cases";
  string run_label;
  int unsigned seed = 1;
  real period_ns = 1.176;
  bit llr_gaps = 1'b1;
  bit report_random = 1'b0;
  int reset_rounds = 3;
  longint watchdog_cycles = 1_000_000;

  // Ports
  logic         core_clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;

  logic         llr_valid = 1'b0;
  logic         llr_ready;
  logic [47:0]  llr_data = '0;
  logic         llr_stage = 1'b0;
  logic [4:0]   llr_cand = '0;
  logic         llr_last = 1'b0;

  logic         bus_in_valid = 1'b0;
  logic [191:0] bus_in_data = '0;
  logic         bus_out_valid;
  logic [191:0] bus_out_data;

  logic         rpt_valid;
  logic         rpt_ready = 1'b0;
  logic [63:0]  rpt_data;
  logic         rpt_last;

  logic         axi_awvalid = 1'b0;
  logic         axi_awready;
  logic [11:0]  axi_awaddr = '0;
  logic         axi_wvalid = 1'b0;
  logic         axi_wready;
  logic [31:0]  axi_wdata = '0;
  logic [3:0]   axi_wstrb = '0;
  logic         axi_bvalid;
  logic         axi_bready = 1'b0;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid = 1'b0;
  logic         axi_arready;
  logic [11:0]  axi_araddr = '0;
  logic         axi_rvalid;
  logic         axi_rready = 1'b0;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;

  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  lienz_scd dut (.*);

  // Random streams
  longint unsigned rng [6];

  function automatic longint unsigned next_random(int stream);
    longint unsigned x;
    x = rng[stream];
    x = x ^ (x << 13);
    x = x ^ (x >> 7);
    x = x ^ (x << 17);
    rng[stream] = x;
    return x;
  endfunction

  function automatic int random_below(int stream, int limit);
    return int'(next_random(stream) % 64'(limit));
  endfunction

  function automatic logic [31:0] random_word();
    return next_random(RNG_MAIN) % 64'h1_0000_0000;
  endfunction

  function automatic logic [191:0] random_bus_word();
    logic [191:0] word;
    for (int i = 0; i < 3; i++)
      word[64*i +: 64] = next_random(RNG_BUS);
    return word;
  endfunction

  // Errors
  int error_count = 0;
  longint core_cycle = 0;
  longint reg_cycle = 0;

  function automatic void fail(string message);
    error_count++;
    $error("%s: core cycle %0d: %s", run_label, core_cycle, message);
  endfunction

  always @(negedge core_clk)
    core_cycle++;

  always @(negedge reg_clk)
    reg_cycle++;

  // Case vectors
  logic [63:0] beat_mem [MAX_BEATS + 2];
  logic [63:0] report_mem [MAX_REPORT_WORDS + 2];
  logic [47:0] reg_mem [MAX_REG_WRITES + 2];
  logic [15:0] wait_mem [MAX_CODEWORDS + 2];
  logic [63:0] timing_mem [MAX_CODEWORDS + 2];
  logic [15:0] passes_mem [MAX_BEATS + 2];
  int beat_count = 0;
  int report_count = 0;
  int reg_write_count = 0;
  int codeword_count = 0;
  int cw_begin [MAX_CODEWORDS];
  int cw_end [MAX_CODEWORDS];
  int report_codeword [MAX_REPORT_WORDS / 2];
  int hold_for_report [MAX_CODEWORDS];
  int expected_crc_fail = 0;
  int expected_len_err = 0;

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic void split_case_list();
    int start;
    start = 0;
    for (int i = 0; i <= case_list.len(); i++)
      if (i == case_list.len() || case_list[i] == ",") begin
        if (i > start)
          case_names.push_back(case_list.substr(start, i - 1));
        start = i + 1;
      end
    case_name = case_names.size() > 0 ? case_names[0] : "";
  endfunction

  task automatic load_case();
    string directory;
    int cw;
    logic [63:0] header;

    directory = {case_root, "/", case_name};
    if (!file_exists({directory, "/regs.hex"}) || !file_exists({directory, "/beats.hex"})
        || !file_exists({directory, "/reports.hex"}) || !file_exists({directory, "/waits.hex"})
        || !file_exists({directory, "/timing.hex"}) || !file_exists({directory, "/passes.hex"})) begin
      fail($sformatf("case %s is missing or incomplete", directory));
      finish_run();
    end

    // All ones never occurs in a beat, so it marks unread entries.
    for (int i = 0; i < MAX_BEATS + 2; i++)
      beat_mem[i] = '1;
    for (int i = 0; i < MAX_REPORT_WORDS + 2; i++)
      report_mem[i] = '1;
    for (int i = 0; i < MAX_REG_WRITES + 2; i++)
      reg_mem[i] = '1;
    for (int i = 0; i < MAX_CODEWORDS + 2; i++)
      wait_mem[i] = '1;
    for (int i = 0; i < MAX_CODEWORDS + 2; i++)
      timing_mem[i] = '1;
    for (int i = 0; i < MAX_BEATS + 2; i++)
      passes_mem[i] = '1;
    $readmemh({directory, "/regs.hex"}, reg_mem);
    $readmemh({directory, "/waits.hex"}, wait_mem);
    $readmemh({directory, "/timing.hex"}, timing_mem);
    $readmemh({directory, "/passes.hex"}, passes_mem);
    $readmemh({directory, "/beats.hex"}, beat_mem);
    $readmemh({directory, "/reports.hex"}, report_mem);

    reg_write_count = int'(reg_mem[0]);
    beat_count = int'(beat_mem[0]);
    report_count = int'(report_mem[0]) / 2;
    if (reg_write_count > MAX_REG_WRITES || beat_count > MAX_BEATS || report_mem[0] > MAX_REPORT_WORDS
        || report_mem[0][0] != 1'b0) begin
      fail($sformatf("case %s: counts out of range or odd report word count", case_name));
      finish_run();
    end
    if (beat_count == 0 || beat_mem[beat_count][63:56] != 8'h00 || beat_mem[beat_count + 1] != '1) begin
      fail($sformatf("case %s: beats.hex does not hold %0d beats", case_name, beat_count));
      finish_run();
    end
    if (reg_mem[reg_write_count + 1] != '1) begin
      fail($sformatf("case %s: regs.hex holds more than %0d writes", case_name, reg_write_count));
      finish_run();
    end

    // Codeword boundaries
    codeword_count = 0;
    cw_begin[0] = 0;
    for (int b = 0; b < beat_count; b++) begin
      if (beat_mem[1 + b][55]) begin
        cw_end[codeword_count] = b;
        codeword_count++;
        if (codeword_count == MAX_CODEWORDS) begin
          fail("too many codewords for the bench");
          finish_run();
        end
        cw_begin[codeword_count] = b + 1;
      end
    end
    if (!beat_mem[beat_count][55]) begin
      fail($sformatf("case %s: the last beat carries no llr_last", case_name));
      finish_run();
    end

    // Reports follow the first beats in order, skipping dropped codewords.
    cw = 0;
    expected_crc_fail = 0;
    expected_len_err = 0;
    for (int r = 0; r < report_count; r++) begin
      header = report_mem[1 + 2*r];
      while (cw < codeword_count
             && !(beat_mem[1 + cw_begin[cw]][54] == header[62] && header[63] == 1'b0
                  && beat_mem[1 + cw_begin[cw]][52:48] == header[61:57]))
        cw++;
      if (cw == codeword_count) begin
        fail($sformatf("case %s: report %0d matches no codeword", case_name, r));
        finish_run();
      end
      report_codeword[r] = cw;
      cw++;
      if (!header[51])
        expected_crc_fail++;
      if (header[50])
        expected_len_err++;
    end

    // A decoded codeword needs its timing line, and every beat its pass count.
    if (timing_mem[0] != 64'(codeword_count) || timing_mem[codeword_count + 1] != '1
        || passes_mem[0] != 16'(beat_count) || passes_mem[beat_count + 1] != '1 || passes_mem[beat_count] == '1) begin
      fail($sformatf("case %s: timing.hex or passes.hex does not hold %0d codewords and %0d beats", case_name,
                     codeword_count, beat_count));
      finish_run();
    end
    for (int r = 0; r < report_count; r++)
      if (timing_mem[1 + report_codeword[r]] == '0 || timing_mem[1 + report_codeword[r]] == '1) begin
        fail($sformatf("case %s: report %0d has no timing line", case_name, r));
        finish_run();
      end

    // A codeword starts only once as many reports as waits.hex gives have transferred.
    if (wait_mem[0] != 16'(codeword_count) || wait_mem[codeword_count + 1] != '1) begin
      fail($sformatf("case %s: waits.hex does not hold %0d codewords", case_name, codeword_count));
      finish_run();
    end
    for (int c = 0; c < codeword_count; c++) begin
      if (int'(wait_mem[1 + c]) > report_count) begin
        fail($sformatf("case %s: codeword %0d waits for %0d of %0d reports", case_name, c, wait_mem[1 + c],
                       report_count));
        finish_run();
      end
      hold_for_report[c] = int'(wait_mem[1 + c]) - 1;
    end
    $display("case %s: %0d register writes, %0d beats, %0d codewords, %0d reports",
             case_name, reg_write_count, beat_count, codeword_count, report_count);
  endtask

  // Clocks
  realtime last_core_edge = -1000.0;

  task automatic generate_clocks();
    forever begin
      #(period_ns / 2.0);
      last_core_edge = $realtime;
      core_clk = 1'b1;
      reg_clk = ~reg_clk;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  endtask

  // Reset state seen by the monitors
  int core_low_edges = 0;
  int reg_low_edges = 0;
  int core_rise_edges = 2;
  int reg_rise_edges = 2;
  bit core_checks_on = 1'b0;
  bit reg_checks_on = 1'b0;

  // Through-bus and core port monitor
  logic [191:0] bus_data_history [2];
  logic bus_valid_history [2];
  int bus_edges = 0;

  always @(posedge core_clk) begin
    if (bus_edges >= 2 && (bus_out_valid !== bus_valid_history[1] || bus_out_data !== bus_data_history[1]))
      fail($sformatf("through-bus: out valid %b data %h, sent two cycles earlier valid %b data %h",
                     bus_out_valid, bus_out_data, bus_valid_history[1], bus_data_history[1]));
    bus_valid_history[1] = bus_valid_history[0];
    bus_data_history[1] = bus_data_history[0];
    bus_valid_history[0] = bus_in_valid;
    bus_data_history[0] = bus_in_data;
    if (bus_edges < 2)
      bus_edges++;
    bus_in_valid <= next_random(RNG_BUS) % 2 == 1;
    bus_in_data <= random_bus_word();
  end

  always @(posedge core_clk) begin
    if (core_checks_on)
      assert (!$isunknown({llr_ready, rpt_valid, rpt_last}))
      else fail($sformatf("unknown core control output: llr_ready %b rpt_valid %b rpt_last %b",
                          llr_ready, rpt_valid, rpt_last));
    if (core_checks_on && rpt_valid === 1'b1)
      assert (!$isunknown(rpt_data)) else fail("unknown rpt_data while rpt_valid");
    if ((core_low_edges >= RESET_WINDOW_EDGES || core_rst_n && core_rise_edges < 2) && (llr_ready !== 1'b0 || rpt_valid !== 1'b0))
      fail($sformatf("core in reset: llr_ready %b rpt_valid %b", llr_ready, rpt_valid));
    core_rise_edges = !core_rst_n ? 0 : core_low_edges >= RESET_WINDOW_EDGES ? 1 : core_rise_edges + 1;
    core_low_edges = core_rst_n ? 0 : core_low_edges + 1;
  end

  always @(posedge reg_clk) begin
    if (reg_checks_on)
      assert (!$isunknown({axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready, axi_rvalid, axi_rresp}))
      else fail($sformatf("unknown AXI control output: aw %b w %b b %b/%b ar %b r %b/%b", axi_awready,
                          axi_wready, axi_bvalid, axi_bresp, axi_arready, axi_rvalid, axi_rresp));
    if (reg_checks_on && axi_rvalid === 1'b1)
      assert (!$isunknown(axi_rdata)) else fail("unknown axi_rdata while axi_rvalid");
    if ((reg_low_edges >= RESET_WINDOW_EDGES || reg_rst_n && reg_rise_edges < 2)
        && {axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid} !== 5'b0)
      fail($sformatf("registers in reset: aw %b w %b b %b ar %b r %b", axi_awready, axi_wready, axi_bvalid,
                     axi_arready, axi_rvalid));
    reg_rise_edges = !reg_rst_n ? 0 : reg_low_edges >= RESET_WINDOW_EDGES ? 1 : reg_rise_edges + 1;
    reg_low_edges = reg_rst_n ? 0 : reg_low_edges + 1;
  end

  // Bench drivers change inputs a short skew after the clock edge. Nonblocking assignments from tasks race
  // with the design's flops in Verilator's timing mode.
  task automatic settle();
    realtime since;
    realtime skew;
    skew = period_ns / 8.0;
    since = $realtime - last_core_edge;
    if (since < skew)
      #(skew - since);
    else if (since > period_ns - 0.002)
      #(period_ns - since + skew);
  endtask

  // AXI4-Lite master
  bit axi_abort = 1'b0;
  bit write_channel_busy = 1'b0;
  bit read_channel_busy = 1'b0;
  longint write_accept_cycle = 0;
  longint write_response_cycle = 0;
  longint read_accept_cycle = 0;

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           input bit eager, output bit done);
    int waited;
    int address_delay;
    int data_delay;
    bit address_taken;
    bit data_taken;

    done = 1'b0;
    while (write_channel_busy)
      @(posedge reg_clk);
    write_channel_busy = 1'b1;
    if (!eager)
      repeat (random_below(RNG_AXI, 3)) @(posedge reg_clk);

    // AW and W go together, or one of them up to three cycles ahead.
    address_delay = 0;
    data_delay = 0;
    if (!eager)
      case (random_below(RNG_AXI, 4))
        0: address_delay = 1 + random_below(RNG_AXI, 3);
        1: data_delay = 1 + random_below(RNG_AXI, 3);
        default: ;
      endcase
    settle();
    axi_awaddr = addr;
    axi_wdata = data;
    axi_wstrb = strb;
    address_taken = 1'b0;
    data_taken = 1'b0;
    waited = 0;
    while (!(address_taken && data_taken) && !axi_abort && waited < AXI_TIMEOUT) begin
      axi_awvalid = !address_taken && waited >= address_delay;
      axi_wvalid = !data_taken && waited >= data_delay;
      @(posedge reg_clk);
      address_taken |= axi_awvalid && axi_awready === 1'b1;
      data_taken |= axi_wvalid && axi_wready === 1'b1;
      settle();
      waited++;
    end
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    write_accept_cycle = reg_cycle;

    waited = 0;
    while (address_taken && data_taken && !axi_abort && waited < AXI_TIMEOUT) begin
      settle();
      axi_bready = eager || random_below(RNG_AXI, 3) != 0;
      @(posedge reg_clk);
      if (axi_bready && axi_bvalid === 1'b1) begin
        if (axi_bresp !== 2'b00)
          fail($sformatf("write 0x%03h: bresp %b", addr, axi_bresp));
        write_response_cycle = core_cycle;
        done = 1'b1;
        break;
      end
      waited++;
    end
    settle();
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b0;
    if (!done && !axi_abort)
      fail($sformatf("write 0x%03h got no response", addr));
    write_channel_busy = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] addr, input bit eager, output logic [31:0] data, output bit done);
    int waited;
    bit address_taken;

    done = 1'b0;
    data = '0;
    while (read_channel_busy)
      @(posedge reg_clk);
    read_channel_busy = 1'b1;
    if (!eager)
      repeat (random_below(RNG_AXI, 3)) @(posedge reg_clk);

    settle();
    axi_arvalid = 1'b1;
    axi_araddr = addr;
    address_taken = 1'b0;
    waited = 0;
    while (!address_taken && !axi_abort && waited < AXI_TIMEOUT) begin
      @(posedge reg_clk);
      if (axi_arready === 1'b1) begin
        address_taken = 1'b1;
        settle();
        axi_arvalid = 1'b0;
      end
      waited++;
    end
    read_accept_cycle = reg_cycle;

    waited = 0;
    while (address_taken && !axi_abort && waited < AXI_TIMEOUT) begin
      settle();
      axi_rready = eager || random_below(RNG_AXI, 3) != 0;
      @(posedge reg_clk);
      if (axi_rready && axi_rvalid === 1'b1) begin
        if (axi_rresp !== 2'b00)
          fail($sformatf("read 0x%03h: rresp %b", addr, axi_rresp));
        data = axi_rdata;
        done = 1'b1;
        break;
      end
      waited++;
    end
    settle();
    axi_arvalid = 1'b0;
    axi_rready = 1'b0;
    if (!done && !axi_abort)
      fail($sformatf("read 0x%03h got no response", addr));
    read_channel_busy = 1'b0;
  endtask

  // Register model
  logic [31:0] shadow [1024];
  int clear_count = 0;
  int preset_count = 0;

  function automatic logic [31:0] field_mask(logic [11:0] byte_addr);
    logic [11:0] addr;
    addr = {byte_addr[11:2], 2'b00};
    if (addr == ADDR_CTRL)
      return 32'h0000_0001;
    if (addr == ADDR_POOL_E1)
      return 32'h0000_1FFF;
    if (addr == ADDR_POOL_WIDTHS)
      return 32'h1713_37FF;
    if (addr == ADDR_POOL_BETA)
      return 32'hFFFF_FFFF;
    if (addr == ADDR_POOL_SCI2_RE)
      return 32'h0000_FFFF;
    if (addr == ADDR_POOL_CODING)
      return 32'h0000_0001;
    if (addr >= ADDR_RATE && addr < ADDR_RATE + 12'h080)
      return 32'h0000_03FF;
    if (addr >= ADDR_CAND && addr < ADDR_CAND + 12'd108)
      return 32'h0000_1F01;
    return '0;
  endfunction

  function automatic bit is_counter(logic [11:0] byte_addr);
    return byte_addr[11:4] == ADDR_CNT_DECODED[11:4];
  endfunction

  function automatic bit is_live(logic [11:0] byte_addr);
    logic [11:0] addr;
    addr = {byte_addr[11:2], 2'b00};
    return addr == ADDR_STATUS || (addr >= ADDR_CNT_DECODED && addr <= ADDR_CNT_LEN_ERR);
  endfunction

  function automatic logic [31:0] model_read(logic [11:0] addr);
    if (addr[11:2] == ADDR_ID[11:2])
      return ID_VALUE;
    return shadow[addr[11:2]] & field_mask(addr);
  endfunction

  function automatic void model_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb);
    logic [31:0] byte_mask;
    byte_mask = {{8{strb[3]}}, {8{strb[2]}}, {8{strb[1]}}, {8{strb[0]}}};
    if (field_mask(addr) != '0)
      shadow[addr[11:2]] = (shadow[addr[11:2]] & ~byte_mask | data & byte_mask) & field_mask(addr);
    if (addr[11:2] == ADDR_CTRL[11:2] && strb[0] && data[2])
      clear_count++;
    if (is_counter(addr) && strb == 4'hF)
      preset_count++;
  endfunction

  function automatic void model_reset();
    for (int i = 0; i < 1024; i++)
      shadow[i] = '0;
  endfunction

  task automatic write_register(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'hF);
    bit done;
    axi_write(addr, data, strb, 1'b0, done);
    if (done)
      model_write(addr, data, strb);
  endtask

  task automatic check_register(input logic [11:0] addr, input string context_text = "");
    logic [31:0] data;
    bit done;
    axi_read(addr, 1'b0, data, done);
    if (done && data !== model_read(addr))
      fail($sformatf("%s read 0x%03h: got %h, expected %h", context_text, addr, data, model_read(addr)));
  endtask

  task automatic check_register_value(input logic [11:0] addr, input logic [31:0] expected, input string context_text);
    logic [31:0] data;
    bit done;
    axi_read(addr, 1'b0, data, done);
    if (done && data !== expected)
      fail($sformatf("%s: read 0x%03h: got %h, expected %h", context_text, addr, data, expected));
  endtask

  task automatic check_address_space(input string context_text);
    for (int a = 0; a < 4096; a += 4)
      if (!is_live(12'(a)))
        check_register(12'(a), context_text);
  endtask

  task automatic check_all_registers(input string context_text);
    for (int a = 0; a < 12'h170; a += 4)
      if (!is_live(12'(a)))
        check_register(12'(a), context_text);
    check_register(12'h170, context_text);
    check_register(12'h7FC, context_text);
    check_register(12'hFFC, context_text);
  endtask

  task automatic read_counters(output logic [31:0] values [4]);
    bit done;
    for (int i = 0; i < 4; i++)
      axi_read(ADDR_CNT_DECODED + 12'(4*i), 1'b0, values[i], done);
  endtask

  task automatic check_counters(input logic [31:0] decoded, input logic [31:0] crc_fail, input logic [31:0] dropped,
                                input logic [31:0] len_err, input string context_text);
    logic [31:0] values [4];
    read_counters(values);
    if (values[0] !== 32'(decoded) || values[1] !== 32'(crc_fail) || values[2] !== 32'(dropped)
        || values[3] !== 32'(len_err))
      fail($sformatf("%s: counters decoded %0d crc_fail %0d dropped %0d len_err %0d, expected %0d %0d %0d %0d",
                     context_text, values[0], values[1], values[2], values[3],
                     decoded, crc_fail, dropped, len_err));
  endtask

  task automatic check_idle(input string context_text);
    logic [31:0] status;
    bit done;
    axi_read(ADDR_STATUS, 1'b0, status, done);
    if (done && status !== 32'h0)
      fail($sformatf("%s: STATUS %h, expected idle", context_text, status));
  endtask

  task automatic clear_counters();
    write_register(ADDR_CTRL, shadow[ADDR_CTRL[11:2]] | CTRL_CLEAR);
    check_counters(0, 0, 0, 0, "after clear");
  endtask

  function automatic logic [31:0] reg_mem_value(input logic [11:0] addr);
    for (int i = 0; i < reg_write_count; i++)
      if (reg_mem[1 + i][43:32] == addr)
        return reg_mem[1 + i][31:0];
    return '0;
  endfunction

  task automatic configure(input bit with_commit = 1'b1, input bit eager = 1'b0);
    logic [31:0] data;
    bit done;
    for (int i = 0; i < reg_write_count; i++) begin
      data = reg_mem[1 + i][31:0];
      if (!with_commit && reg_mem[1 + i][43:32] == ADDR_CTRL)
        data = data & ~CTRL_COMMIT;
      axi_write(reg_mem[1 + i][43:32], data, 4'hF, eager, done);
      if (done)
        model_write(reg_mem[1 + i][43:32], data, 4'hF);
    end
  endtask

  // LLR source
  int pass_reports = 0;
  int pass_limit = 0;
  bit source_stop = 1'b0;
  bit source_hold = 1'b0;
  bit source_running = 1'b0;
  bit skip_holds = 1'b0;
  int source_started = 0;
  longint first_beat_cycle [MAX_CODEWORDS];
  longint last_beat_cycle [MAX_CODEWORDS];
  int beat_accept [MAX_BEATS];
  int extra_accept [MAX_CODEWORDS];
  bit stretched [MAX_CODEWORDS];
  bit rule_valid = 1'b0;

  task automatic drive_beat(input logic [63:0] beat);
    settle();
    llr_valid = 1'b1;
    llr_data = beat[47:0];
    llr_cand = beat[52:48];
    llr_stage = beat[54];
    llr_last = beat[55];
  endtask

  // One beat outside the case, offered until it is taken
  task automatic send_beat(input logic [63:0] beat, output longint accept_cycle);
    int stalled;
    // The queueing rule knows only the case's codewords, so a pass with other beats loses it.
    rule_valid = 1'b0;
    drive_beat(beat);
    stalled = 0;
    do begin
      @(posedge core_clk);
      stalled++;
    end while (llr_ready !== 1'b1 && !source_stop && stalled < STALL_TIMEOUT);
    accept_cycle = llr_ready === 1'b1 ? core_cycle : -1;
    if (stalled == STALL_TIMEOUT)
      fail($sformatf("llr_ready low for %0d cycles on a single beat", STALL_TIMEOUT));
    settle();
    llr_valid = 1'b0;
    llr_last = 1'b0;
  endtask

  function automatic logic [63:0] dropped_beat();
    logic [63:0] beat;
    beat = '0;
    beat[55] = 1'b1;
    beat[52:48] = 5'd31;
    return beat;
  endfunction

  task automatic send_codewords(input int first, input int count);
    int stalled;
    source_running = 1'b1;
    for (int cw = first; cw < first + count && !source_stop; cw++) begin
      while (hold_for_report[cw] >= 0 && hold_for_report[cw] < pass_limit && pass_reports <= hold_for_report[cw]
             && !source_stop && !skip_holds) begin
        settle();
        llr_valid = 1'b0;
        @(posedge core_clk);
      end
      while (source_hold && !source_stop) begin
        settle();
        llr_valid = 1'b0;
        @(posedge core_clk);
      end
      for (int b = cw_begin[cw]; b <= cw_end[cw] && !source_stop; b++) begin
        if (llr_gaps && random_below(RNG_LLR, 4) == 0) begin
          settle();
          llr_valid = 1'b0;
          repeat (1 + random_below(RNG_LLR, 3)) @(posedge core_clk);
        end
        drive_beat(beat_mem[1 + b]);
        stalled = 0;
        do begin
          @(posedge core_clk);
          stalled++;
        end while (llr_ready !== 1'b1 && !source_stop && stalled < STALL_TIMEOUT);
        if (stalled == STALL_TIMEOUT) begin
          fail($sformatf("case %s: llr_ready low for %0d cycles on beat %0d of codeword %0d", case_name,
                         STALL_TIMEOUT, b - cw_begin[cw], cw));
          source_stop = 1'b1;
        end
        if (llr_ready === 1'b1) begin
          if (b == cw_begin[cw]) begin
            first_beat_cycle[cw] = core_cycle;
            source_started = cw + 1;
          end
          if (b == cw_end[cw])
            last_beat_cycle[cw] = core_cycle;
          beat_accept[b] = int'(core_cycle);
        end
      end
    end
    settle();
    llr_valid = 1'b0;
    llr_last = 1'b0;
    source_running = 1'b0;
  endtask

  // A codeword of the case with one empty beat more, whose llr_last makes it a length error with
  // the same decode
  task automatic send_stretched(input int cw);
    logic [63:0] beat;
    int stalled;
    stretched[cw] = 1'b1;
    for (int b = cw_begin[cw]; b <= cw_end[cw] + 1; b++) begin
      beat = b <= cw_end[cw] ? beat_mem[1 + b] : {beat_mem[1 + cw_end[cw]][63:48], 48'h0};
      beat[55] = b > cw_end[cw];
      drive_beat(beat);
      stalled = 0;
      do begin
        @(posedge core_clk);
        stalled++;
      end while (llr_ready !== 1'b1 && stalled < STALL_TIMEOUT);
      if (stalled == STALL_TIMEOUT)
        fail($sformatf("llr_ready low for %0d cycles on a stretched codeword", STALL_TIMEOUT));
      if (b == cw_begin[cw])
        first_beat_cycle[cw] = core_cycle;
      if (b <= cw_end[cw])
        beat_accept[b] = int'(core_cycle);
      else begin
        extra_accept[cw] = int'(core_cycle);
        last_beat_cycle[cw] = core_cycle;
      end
    end
    settle();
    llr_valid = 1'b0;
    llr_last = 1'b0;
  endtask

  // Queueing rule (plan, section Decode latency). It follows the codewords of a pass in stream
  // order from an idle block, from the accept cycle of every beat, rpt_ready on every edge and the
  // transfer cycles of the earlier reports, and gives the cycle of each report's header.
  bit ready_at [];
  longint header_at [MAX_REPORT_WORDS / 2];
  longint payload_at [MAX_REPORT_WORDS / 2];
  longint push_at [MAX_REPORT_WORDS / 2];
  int rule_codeword_next;
  int rule_reports;
  longint rule_last_pop;
  longint rule_release [2];
  bit rule_order;
  longint rule_scan_end;
  longint rule_accepted;

  function automatic void rule_reset();
    rule_valid = 1'b1;
    rule_codeword_next = 0;
    rule_reports = 0;
    rule_last_pop = -1000;
    rule_release = '{-1000, -1000};
    rule_order = 1'b0;
    rule_scan_end = -1000;
    rule_accepted = -1000;
  endfunction

  function automatic longint max2(longint a, longint b);
    return a > b ? a : b;
  endfunction

  // Returns the header cycle of a decoded codeword, or -1 for a dropped one.
  function automatic longint rule_step(int cw, bit decoded, longint header_seen);
    logic [63:0] timing;
    longint capture;
    longint ack;
    longint pop;
    longint fill;
    longint index;
    longint done;
    longint start;
    longint scan;
    longint take;
    longint accepted;
    longint push;
    longint header;
    int period;
    int passes;
    int beats;
    int accept;

    beats = cw_end[cw] - cw_begin[cw] + 1 + int'(stretched[cw]);
    capture = max2(max2(rule_last_pop, longint'(beat_accept[cw_begin[cw]])), rule_release[rule_order]) + REQUEST_DELAY;
    if (rule_reports >= 2)
      capture = max2(capture, push_at[rule_reports - 2] + 1);
    ack = capture + DESCRIPTOR_DELAY;

    // dropped: one beat a cycle after the acknowledge
    if (!decoded) begin
      pop = ack;
      for (int b = 0; b < beats; b++) begin
        accept = b < beats - int'(stretched[cw]) ? beat_accept[cw_begin[cw] + b] : extra_accept[cw];
        pop = max2(pop + 1, longint'(accept) + 1);
      end
      rule_last_pop = pop;
      return -1;
    end

    // rate recovery: preset, then each beat once it is held, its positions are known and the one
    // before it has left
    timing = timing_mem[1 + cw];
    fill = ack + (longint'(1) << timing[61:58]) / 4 + 1;
    index = ack + longint'(timing[57:48]);
    period = timing[63] ? INDEX_PERIOD_SECOND : INDEX_PERIOD_FIRST;
    done = -1000;
    for (int b = 0; b < beats; b++) begin
      accept = b < beats - int'(stretched[cw]) ? beat_accept[cw_begin[cw] + b] : extra_accept[cw];
      passes = b < beats - int'(stretched[cw]) ? int'(passes_mem[1 + cw_begin[cw] + b]) : 0;
      start = max2(max2(longint'(accept) + 1, index + 1), max2(fill, done + 1));
      done = passes > 0 ? start + 2 * passes - 1 : start;
      index = max2(index + period, done);
    end
    rule_last_pop = done;

    // frozen-bit mask, one threshold scan at a time
    scan = max2(ack + SCAN_DELAY, rule_scan_end + 1);
    rule_scan_end = scan + SCAN_PIPELINE + longint'(timing[47:32]);

    // decoder, sequencer and report queue
    take = max2(max2(done + 2, rule_scan_end + MASK_DELAY + 1), rule_accepted + 2);
    rule_release[rule_order] = take + longint'(timing[31:16]);
    rule_order = !rule_order;
    accepted = take + longint'(timing[15:0]);
    if (rule_reports >= 1)
      accepted = max2(accepted, push_at[rule_reports - 1] + 1);
    if (rule_reports >= 2)
      accepted = max2(accepted, header_at[rule_reports - 2] + 1);
    rule_accepted = accepted;
    push = accepted + PUSH_DELAY + (timing[62] ? DIVIDER_DELAY : 0);
    push_at[rule_reports] = push;
    header = push + HEADER_DELAY;
    if (rule_reports >= 1)
      header = max2(header, payload_at[rule_reports - 1] + 1);
    while (header < header_seen && !ready_at[header])
      header++;
    rule_reports++;
    return header;
  endfunction

  // Report sink
  longint ready_low_cycle = -1;
  int stall_left = 0;
  int sink_word = 0;
  logic [63:0] sink_header;
  longint sink_header_cycle;
  int worst_512 = -1;
  int worst_1024 = -1;
  int exact_count = 0;
  int range_count = 0;

  bit remap_on = 1'b0;
  bit remap_seen = 1'b0;
  logic [4:0] remap_subchannel [27];
  longint remap_commit_cycle = 0;

  task automatic begin_pass(input int limit);
    pass_reports = 0;
    pass_limit = limit;
    skip_holds = 1'b0;
    for (int cw = 0; cw < codeword_count; cw++) begin
      first_beat_cycle[cw] = -1;
      last_beat_cycle[cw] = -1;
      stretched[cw] = 1'b0;
    end
    for (int b = 0; b < beat_count; b++)
      beat_accept[b] = -1;
    source_started = 0;
    rule_reset();
  endtask

  function automatic void take_report(logic [63:0] header, logic [63:0] payload, longint header_cycle);
    logic [63:0] expected_header;
    logic [63:0] expected_payload;
    logic [63:0] remapped_header;
    longint last_cycle;
    longint expected_cycle;
    logic [63:0] timing;
    int latency;
    int least;
    int passes;
    int index;

    index = pass_reports;
    pass_reports++;
    header_at[index] = header_cycle;
    payload_at[index] = core_cycle;
    if (index >= pass_limit) begin
      fail($sformatf("case %s: extra report %0d (header %h payload %h) at cycle %0d, %0d allowed here",
                     case_name, index, header, payload, header_cycle, pass_limit));
      return;
    end
    expected_header = report_mem[1 + 2*index];
    expected_payload = report_mem[2 + 2*index];
    if (stretched[report_codeword[index]])
      expected_header[50] = 1'b1;

    // Around a commit in mid-traffic a codeword may carry either subchannel, and later ones only the new.
    if (remap_on && expected_header[61:57] < 27) begin
      remapped_header = expected_header;
      remapped_header[56:52] = remap_subchannel[expected_header[61:57]];
      if (header === remapped_header)
        remap_seen = 1'b1;
      else if (header === expected_header
               && (remap_seen || first_beat_cycle[report_codeword[index]] > remap_commit_cycle))
        fail($sformatf("case %s: report %0d at cycle %0d still carries the configuration before the commit",
                       case_name, index, header_cycle));
      else
        remapped_header = expected_header;
      expected_header = remapped_header;
    end

    if (header !== expected_header || payload !== expected_payload) begin
      fail($sformatf("case %s: report %0d at cycle %0d: header %h payload %h, expected %h %h (codeword %0d, beats %0d to %0d)",
                     case_name, index, header_cycle, header, payload, expected_header, expected_payload,
                     report_codeword[index], first_beat_cycle[report_codeword[index]],
                     last_beat_cycle[report_codeword[index]]));
      return;
    end

    // Decode latency
    last_cycle = last_beat_cycle[report_codeword[index]];
    if (last_cycle < 0) begin
      fail($sformatf("case %s: report %0d left before its codeword %0d ended", case_name, index,
                     report_codeword[index]));
      return;
    end
    latency = int'(header_cycle - last_cycle);

    // Codewords without a report since the last one were dropped.
    for (int cw = rule_codeword_next; cw < report_codeword[index] && rule_valid; cw++)
      if (first_beat_cycle[cw] < 0 || last_beat_cycle[cw] < 0)
        rule_valid = 1'b0;
      else
        void'(rule_step(cw, 1'b0, 0));
    if (rule_valid && rule_reports == index) begin
      expected_cycle = rule_step(report_codeword[index], 1'b1, header_cycle);
      rule_codeword_next = report_codeword[index] + 1;
      exact_count++;
      if (expected_cycle != header_cycle)
        fail($sformatf("case %s: report %0d: header in cycle %0d, the queueing rule gives %0d (decode took %0d cycles from the last beat)",
                       case_name, index, header_cycle, expected_cycle, latency));
    end else begin
      // Without the rule only the bound with no wait at all holds.
      rule_valid = 1'b0;
      range_count++;
      timing = timing_mem[1 + report_codeword[index]];
      passes = stretched[report_codeword[index]] ? 0 : int'(passes_mem[1 + cw_end[report_codeword[index]]]);
      least = (passes > 0 ? 2 * passes : 1) + 2 + int'(timing[15:0]) + PUSH_DELAY + (timing[62] ? DIVIDER_DELAY : 0)
              + HEADER_DELAY;
      if (latency < least)
        fail($sformatf("case %s: report %0d: decode took %0d cycles, less than the %0d with no wait", case_name,
                       index, latency, least));
    end

    // The limits hold for a codeword without a length error and with rpt_ready high throughout.
    if (header[50] || ready_low_cycle >= last_cycle)
      return;
    if (header[30:27] <= 4'd9 && latency > LIMIT_512)
      fail($sformatf("case %s: report %0d (n %0d): decode took %0d cycles, limit %0d", case_name, index,
                     header[30:27], latency, LIMIT_512));
    if (header[30:27] == 4'd10 && latency > LIMIT_1024)
      fail($sformatf("case %s: report %0d (n 10): decode took %0d cycles, limit %0d", case_name, index,
                     latency, LIMIT_1024));
    if (header[30:27] == 4'd9 && latency > worst_512)
      worst_512 = latency;
    if (header[30:27] == 4'd10 && latency > worst_1024)
      worst_1024 = latency;
  endfunction

  always @(posedge core_clk) begin
    if (rpt_ready !== 1'b1)
      ready_low_cycle = core_cycle;
    if (core_cycle < ready_at.size())
      ready_at[core_cycle] = rpt_ready === 1'b1;

    if (core_checks_on && rpt_valid === 1'b1 && rpt_ready === 1'b1) begin
      if (sink_word == 0) begin
        if (rpt_last !== 1'b0)
          fail($sformatf("rpt_last on a header word %h", rpt_data));
        sink_header = rpt_data;
        sink_header_cycle = core_cycle;
        sink_word = 1;
      end else begin
        sink_word = 0;
        if (rpt_last !== 1'b1)
          fail($sformatf("rpt_last missing on the second word after header %h", sink_header));
        else
          take_report(sink_header, rpt_data, sink_header_cycle);
      end
    end

    // A report cut by a core reset is dropped.
    if (core_low_edges >= RESET_WINDOW_EDGES)
      sink_word = 0;

    if (!report_random)
      rpt_ready <= 1'b1;
    else if (stall_left > 0) begin
      stall_left--;
      rpt_ready <= 1'b0;
    end else if (random_below(RNG_REPORT, 2000) == 0) begin
      stall_left = 500 + random_below(RNG_REPORT, 4500);
      rpt_ready <= 1'b0;
    end else
      rpt_ready <= random_below(RNG_REPORT, 2) == 1;
  end

  // Reports are awaited until none comes for a while, then STATUS.busy must fall, so an extra report still
  // in the decoder shows up as well.
  task automatic drain(input int expected, input string context_text);
    int idle;
    int seen;
    logic [31:0] status;
    bit done;

    idle = 0;
    seen = pass_reports;
    while (pass_reports < expected && idle < DRAIN_TIMEOUT) begin
      @(posedge core_clk);
      if (pass_reports != seen) begin
        seen = pass_reports;
        idle = 0;
      end else
        idle++;
    end
    if (pass_reports < expected)
      fail($sformatf("case %s, %s: %0d of %0d reports arrived, none for %0d cycles", case_name, context_text,
                     pass_reports, expected, DRAIN_TIMEOUT));

    repeat (SETTLE_CYCLES) @(posedge core_clk);
    idle = 0;
    status = 32'h1;
    while (idle < DRAIN_TIMEOUT) begin
      axi_read(ADDR_STATUS, 1'b0, status, done);
      if (done && status === 32'h0)
        break;
      repeat (50) @(posedge core_clk);
      idle += 50;
    end
    if (status !== 32'h0)
      fail($sformatf("%s: STATUS %h, still busy %0d cycles after the last expected report", context_text, status,
                     DRAIN_TIMEOUT));
  endtask

  // Register traffic beside the stream
  bit background_stop = 1'b0;
  bit background_running = 1'b0;
  int reg_falls = 0;

  task automatic background_registers();
    logic [11:0] addr;
    logic [31:0] data;
    int falls;
    bit done;

    background_running = 1'b1;
    while (!background_stop && !axi_abort) begin
      falls = reg_falls;
      case (random_below(RNG_BACKGROUND, 5))
        0: addr = ADDR_ID;
        1: addr = ADDR_STATUS;
        2: addr = ADDR_RATE + 12'(4 * random_below(RNG_BACKGROUND, 32));
        3: addr = ADDR_CAND + 12'(4 * random_below(RNG_BACKGROUND, 27));
        default: addr = ADDR_POOL_E1 + 12'(4 * random_below(RNG_BACKGROUND, 4));
      endcase
      if (random_below(RNG_BACKGROUND, 4) == 0 && addr != ADDR_ID && addr != ADDR_STATUS) begin
        // Rewrite the same value, and commit it now and then, which must change nothing.
        axi_write(addr, shadow[addr[11:2]], 4'hF, 1'b0, done);
        if (done && random_below(RNG_BACKGROUND, 2) == 0)
          axi_write(ADDR_CTRL, shadow[ADDR_CTRL[11:2]] | CTRL_COMMIT, 4'hF, 1'b0, done);
      end else begin
        axi_read(addr, 1'b0, data, done);
        if (done && falls == reg_falls && reg_rst_n) begin
          if (addr == ADDR_STATUS && data[31:1] != '0)
            fail($sformatf("STATUS %h has bits beyond busy", data));
          else if (addr != ADDR_STATUS && data !== model_read(addr))
            fail($sformatf("read 0x%03h during traffic: got %h, expected %h", addr, data, model_read(addr)));
        end
      end
      repeat (random_below(RNG_BACKGROUND, 20)) @(posedge reg_clk);
    end
    background_running = 1'b0;
  endtask

  task automatic stop_background();
    background_stop = 1'b1;
    while (background_running)
      @(posedge reg_clk);
    background_stop = 1'b0;
  endtask

  // Resets
  task automatic assert_resets(input bit core, input bit regs);
    if (core) begin
      core_rst_n = 1'b0;
      source_stop = 1'b1;
      if (source_started > 0)
        rule_valid = 1'b0;
    end
    if (regs) begin
      reg_rst_n = 1'b0;
      axi_abort = 1'b1;
      skip_holds = 1'b1;
      reg_falls++;
    end
  endtask

  task automatic release_resets();
    // A register reset alone leaves the LLR stream running, so a beat that waits keeps llr_valid high.
    if (!core_rst_n)
      llr_valid = 1'b0;
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    axi_abort = 1'b0;
    source_stop = 1'b0;
  endtask

  // The pins fall at a random point of the first or second core cycle of a register clock period, as phase
  // says (or either, for a negative phase). During a core reset a stray middle beat is offered, which must
  // not be taken once the reset has acted.
  task automatic pulse_resets(input bit core, input bit regs, input int phase, output longint fall_cycle);
    realtime fall_time;
    logic [63:0] probe;

    @(posedge reg_clk);
    #(period_ns * (phase < 0 ? real'(random_below(RNG_MAIN, 2000)) / 1000.0
                              : real'(phase) + real'(random_below(RNG_MAIN, 1000)) / 1000.0));
    assert_resets(core, regs);
    background_stop = 1'b1;
    fall_time = $realtime;
    fall_cycle = core_cycle;
    if (core) begin
      probe = '0;
      probe[47:0] = {random_word(), random_word()} % 64'h1_0000_0000_0000;
      repeat (6) begin
        @(negedge core_clk);
        drive_beat(probe);
      end
    end
    #(fall_time + period_ns * RESET_CYCLES - $realtime);
  endtask

  task automatic initial_reset();
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    core_checks_on = 1'b1;
    reg_checks_on = 1'b1;
    repeat (4) @(posedge core_clk);
  endtask

  // Passes
  task automatic full_pass(input string context_text);
    clear_counters();
    begin_pass(report_count);
    send_codewords(0, codeword_count);
    drain(report_count, context_text);
    check_counters(report_count, expected_crc_fail, codeword_count - report_count, expected_len_err,
                   context_text);
  endtask

  task automatic pass_with_background(input string context_text);
    fork
      background_registers();
    join_none
    full_pass(context_text);
    stop_background();
  endtask

  // Test: stream runs
  // Further cases of a list follow both resets, which also clear the stored second-stage parameters.
  task automatic test_stream();
    longint fall_cycle;
    foreach (case_names[i]) begin
      if (i > 0) begin
        pulse_resets(1'b1, 1'b1, -1, fall_cycle);
        release_resets();
        background_stop = 1'b0;
        model_reset();
        case_name = case_names[i];
        load_case();
        repeat (4) @(posedge core_clk);
      end
      configure();
      check_all_registers($sformatf("case %s configured", case_name));
      if (test_name == "workload")
        full_pass("workload");
      else
        pass_with_background(test_name);
    end
  endtask

  // A clear or a preset and a counter event on one core edge. The drop of a one-beat codeword for
  // candidate 31 is stepped by one core cycle at a time across a CTRL.clear or a preset of
  // CNT_DROPPED to a base, with the counter at least 2 away from the base before each write. Each
  // step must end at the base (event before the write takes effect or on its edge) or one above
  // (after it), the results must not fall as the event moves later, and both must occur.
  task automatic write_against_event(input bit preset);
    logic [31:0] value;
    logic [31:0] previous;
    logic [31:0] base;
    logic [11:0] addr;
    logic [31:0] data;
    longint accept_cycle;
    bit done;
    bit seen [2];
    string what;

    base = preset ? 32'h0000_1000 : 32'h0;
    addr = preset ? ADDR_CNT_DROPPED : ADDR_CTRL;
    data = preset ? base : shadow[ADDR_CTRL[11:2]] | CTRL_CLEAR;
    what = preset ? "preset" : "clear";
    previous = base;
    seen = '{1'b0, 1'b0};
    if (preset)
      write_register(ADDR_CNT_DROPPED, base + 32'h100);
    for (int step = 0; step < CLEAR_SWEEP; step++) begin
      repeat (2) send_beat(dropped_beat(), accept_cycle);
      repeat (40) @(posedge core_clk);
      @(posedge reg_clk);
      fork
        begin
          repeat (CLEAR_DELAY) @(posedge core_clk);
          axi_write(addr, data, 4'hF, 1'b1, done);
          if (done)
            model_write(addr, data, 4'hF);
        end
        begin
          repeat (step) @(posedge core_clk);
          send_beat(dropped_beat(), accept_cycle);
        end
      join
      repeat (40) @(posedge core_clk);
      axi_read(ADDR_CNT_DROPPED, 1'b1, value, done);
      if (value != base && value != base + 1)
        fail($sformatf("%s with a drop %0d cycles after its write: CNT_DROPPED %0d, expected %0d or %0d", what,
                       step - CLEAR_DELAY, value, base, base + 1));
      else if (value < previous)
        fail($sformatf("%s with a drop %0d cycles after its write: CNT_DROPPED %0d after %0d one step earlier",
                       what, step - CLEAR_DELAY, value, previous));
      else
        seen[value - base] = 1'b1;
      previous = value;
    end
    if (!seen[0] || !seen[1])
      fail($sformatf("the drops never fell on both sides of the %s (base seen %0d, one above seen %0d)", what,
                     seen[0], seen[1]));
  endtask

  // Counter presets: strobes, read order, saturation, other counters, order against a clear
  task automatic counter_presets();
    logic [31:0] values [4];
    logic [31:0] presets [4];
    logic [31:0] value;
    logic [31:0] old_value;
    logic [11:0] addr;
    longint accept_cycle;
    bit write_done;
    bit read_done;
    int dropped;

    // A write with a strobe clear is ignored.
    clear_counters();
    for (int i = 0; i < 4; i++) begin
      addr = ADDR_CNT_DECODED + 12'(4 * i);
      write_register(addr, random_word(), 4'(1 + random_below(RNG_MAIN, 14)));
      write_register(addr, 32'h0101_0101 * (i + 1));
      write_register(addr, random_word(), 4'(1 + random_below(RNG_MAIN, 14)));
    end
    check_counters(32'h0101_0101, 32'h0202_0202, 32'h0303_0303, 32'h0404_0404, "presets among partial writes");

    // A read taken with the write returns the count before, and one taken later the preset value.
    for (int i = 0; i < 8; i++) begin
      addr = ADDR_CNT_DECODED + 12'(4 * (i % 4));
      axi_read(addr, 1'b1, old_value, read_done);
      value = random_word();
      fork
        axi_write(addr, value, 4'hF, 1'b1, write_done);
        begin
          repeat (i / 4) @(posedge reg_clk);
          axi_read(addr, 1'b1, presets[0], read_done);
        end
      join
      if (read_accept_cycle <= write_accept_cycle && presets[0] !== old_value)
        fail($sformatf("counter 0x%03h read with its preset: %h, expected the count before, %h", addr, presets[0],
                       old_value));
      if (read_accept_cycle > write_accept_cycle && presets[0] !== value)
        fail($sformatf("counter 0x%03h read after its preset: %h, expected %h", addr, presets[0], value));
      model_write(addr, value, 4'hF);
    end

    // Saturation of the dropped count, as the interface specification's examples give it
    write_register(ADDR_CNT_DROPPED, 32'hFFFF_FFFD);
    repeat (3) send_beat(dropped_beat(), accept_cycle);
    repeat (40) @(posedge core_clk);
    check_register_value(ADDR_CNT_DROPPED, 32'hFFFF_FFFF, "preset 0xFFFF_FFFD and three drops");
    write_register(ADDR_CNT_DROPPED, 32'hFFFF_FFFF);
    send_beat(dropped_beat(), accept_cycle);
    repeat (40) @(posedge core_clk);
    check_register_value(ADDR_CNT_DROPPED, 32'hFFFF_FFFF, "preset 0xFFFF_FFFF and one drop");

    // A full pass from presets near the top. The decoded count goes past it, the failed count
    // reaches it exactly, and the length error count, which the case never moves, keeps its preset.
    dropped = codeword_count - report_count;
    presets[0] = 32'hFFFF_FFFF - 32'(report_count) + 2;
    presets[1] = 32'hFFFF_FFFF - 32'(expected_crc_fail);
    presets[2] = 32'hFFFF_FFF0;
    presets[3] = 32'h1234_5678;
    for (int i = 0; i < 4; i++)
      write_register(ADDR_CNT_DECODED + 12'(4 * i), presets[i]);
    begin_pass(report_count);
    send_codewords(0, codeword_count);
    drain(report_count, "pass from presets near saturation");
    check_counters(32'hFFFF_FFFF, 32'hFFFF_FFFF, presets[2] + 32'(dropped), presets[3] + 32'(expected_len_err),
                   "pass from presets near saturation");

    // A preset of one counter leaves the others counting.
    clear_counters();
    write_register(ADDR_CNT_LEN_ERR, 32'h0000_0777);
    begin_pass(report_count);
    send_codewords(0, codeword_count);
    drain(report_count, "pass after a preset of CNT_LEN_ERR");
    check_counters(report_count, expected_crc_fail, dropped, 32'h0000_0777 + 32'(expected_len_err),
                   "pass after a preset of CNT_LEN_ERR");

    // Length errors up to saturation, with the other counters counting beside them. Codeword 0 is
    // sent with one empty beat more, so each report is report 0 with len_err set.
    presets[0] = 32'h0000_0100;
    presets[1] = 32'h0000_0200;
    presets[2] = 32'h0000_0300;
    presets[3] = 32'hFFFF_FFFD;
    for (int i = 0; i < 4; i++)
      write_register(ADDR_CNT_DECODED + 12'(4 * i), presets[i]);
    for (int i = 0; i < 3; i++) begin
      begin_pass(1);
      send_stretched(0);
      drain(1, "length error from a preset near saturation");
    end
    send_beat(dropped_beat(), accept_cycle);
    repeat (40) @(posedge core_clk);
    check_counters(presets[0] + 3, presets[1] + 32'(3 * !report_mem[1][51]), presets[2] + 1, 32'hFFFF_FFFF,
                   "preset 0xFFFF_FFFD and three length errors");
    write_register(ADDR_CNT_LEN_ERR, 32'hFFFF_FFFF);
    begin_pass(1);
    send_stretched(0);
    drain(1, "length error from a preset of 0xFFFF_FFFF");
    check_counters(presets[0] + 4, presets[1] + 32'(4 * !report_mem[1][51]), presets[2] + 1, 32'hFFFF_FFFF,
                   "preset 0xFFFF_FFFF and one length error");

    // A clear and a preset one after the other: the later write wins.
    write_register(ADDR_CNT_DECODED, 32'h0000_0055);
    write_register(ADDR_CTRL, shadow[ADDR_CTRL[11:2]] | CTRL_CLEAR);
    check_register_value(ADDR_CNT_DECODED, 32'h0, "preset, then clear");
    write_register(ADDR_CTRL, shadow[ADDR_CTRL[11:2]] | CTRL_CLEAR);
    write_register(ADDR_CNT_DECODED, 32'h0000_0066);
    check_register_value(ADDR_CNT_DECODED, 32'h0000_0066, "clear, then preset");

    // A preset written while the core is in reset is dropped.
    clear_counters();
    settle();
    core_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge core_clk);
    write_register(ADDR_CNT_DROPPED, 32'h0000_4444);
    repeat (RESET_CYCLES) @(posedge core_clk);
    settle();
    core_rst_n = 1'b1;
    repeat (8) @(posedge core_clk);
    check_counters(0, 0, 0, 0, "preset written during a core reset");

    write_against_event(1'b1);
    write_against_event(1'b0);
  endtask

  // Test: registers
  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] read_value;
    logic [11:0] addr;
    logic [3:0] strb;
    logic [31:0] counts [4];
    bit write_done;
    bit read_done;
    longint fall_cycle;
    int same_cycle_pairs;
    int read_offset;
    longint pass_length;

    // Reset values
    check_address_space("after reset");
    check_counters(0, 0, 0, 0, "after reset");
    check_idle("after reset");

    // Read-back, and writes that must be ignored. The counters take the value written.
    for (int a = 0; a < 4096; a += 4) begin
      addr = 12'(a);
      data = random_word();
      if (is_counter(addr))
        counts[addr[3:2]] = data;
      if (addr != ADDR_CTRL)
        write_register(addr, data);
    end
    check_address_space("after writing every address");
    check_counters(int'(counts[0]), int'(counts[1]), int'(counts[2]), int'(counts[3]),
                   "after writing every address");
    clear_counters();
    write_register(ADDR_CTRL, 32'hFFFF_FFF9);
    check_register(ADDR_CTRL, "CTRL with every bit but the pulses");
    write_register(ADDR_CTRL, 32'h0000_0000);
    check_register(ADDR_CTRL, "CTRL cleared");

    // Byte strobes
    for (int i = 0; i < 200; i++) begin
      do
        addr = 12'(4 * random_below(RNG_MAIN, 96));
      while (field_mask(addr) == '0 || addr == ADDR_CTRL);
      strb = 4'(random_below(RNG_MAIN, 16));
      write_register(addr, random_word(), strb);
      check_register(addr, $sformatf("after wstrb %b", strb));
    end

    // Address bits [1:0] are ignored
    for (int i = 0; i < 16; i++) begin
      do
        addr = 12'(4 * random_below(RNG_MAIN, 96));
      while (field_mask(addr) == '0 || addr == ADDR_CTRL);
      write_register(addr | 12'(1 + random_below(RNG_MAIN, 3)), random_word());
      check_register(addr | 12'(random_below(RNG_MAIN, 4)), "unaligned address");
    end

    // Read and write of one register close together
    same_cycle_pairs = 0;
    for (int i = 0; i < 20; i++) begin
      do
        addr = 12'(4 * random_below(RNG_MAIN, 96));
      while (field_mask(addr) == '0 || addr == ADDR_CTRL);
      old_value = model_read(addr);
      data = random_word();
      read_offset = i % 4 == 3 ? 1 + random_below(RNG_MAIN, 2) : 0;
      repeat (random_below(RNG_MAIN, 2)) @(posedge core_clk);
      fork
        axi_write(addr, data, 4'hF, 1'b1, write_done);
        begin
          repeat (read_offset) @(posedge reg_clk);
          axi_read(addr, 1'b1, read_value, read_done);
        end
      join
      if (write_done)
        model_write(addr, data, 4'hF);
      if (read_accept_cycle <= write_accept_cycle && read_done && read_value !== old_value)
        fail($sformatf("read of 0x%03h taken with or before its write: read %h, expected the old %h", addr,
                       read_value, old_value));
      if (read_accept_cycle > write_accept_cycle && read_done && read_value !== model_read(addr))
        fail($sformatf("read of 0x%03h taken after its write: read %h, expected the new %h", addr,
                       read_value, model_read(addr)));
      if (read_accept_cycle == write_accept_cycle)
        same_cycle_pairs++;
      check_register(addr, "after a read and a write in one cycle");
    end

    if (same_cycle_pairs == 0)
      fail("no read and write to one register were ever accepted in the same cycle");

    // Configuration without commit
    model_reset();
    write_register(ADDR_CTRL, 32'h0);
    for (int a = 0; a < 4096; a += 4)
      if (field_mask(12'(a)) != '0)
        write_register(12'(a), 32'h0);
    write_register(ADDR_CTRL, CTRL_COMMIT);
    clear_counters();
    configure(1'b0);
    check_all_registers("shadow configured, not committed");
    begin_pass(0);
    send_codewords(0, 1);
    drain(0, "shadow configured, not committed");
    check_counters(0, 0, 1, 0, "shadow configured, not committed");

    // Commit, then a full pass
    write_register(ADDR_CTRL, shadow[ADDR_CTRL[11:2]] | CTRL_COMMIT);
    pass_length = core_cycle;
    full_pass("after commit");
    pass_length = core_cycle - pass_length;

    // New subchannels committed in mid-traffic
    for (int c = 0; c < 27; c++)
      remap_subchannel[c] = shadow[(ADDR_CAND[11:2]) + c][12:8] ^ 5'h15;
    remap_commit_cycle = 64'h7FFF_FFFF_FFFF_FFFF;
    remap_seen = 1'b0;
    remap_on = 1'b1;
    clear_counters();
    begin_pass(report_count);
    fork
      send_codewords(0, codeword_count);
      begin
        repeat (int'(pass_length) / 4 + random_below(RNG_MAIN, int'(pass_length) / 4)) @(posedge core_clk);
        for (int c = 0; c < 27; c++)
          write_register(ADDR_CAND + 12'(4*c),
                         {shadow[(ADDR_CAND[11:2]) + c][31:13], remap_subchannel[c], shadow[(ADDR_CAND[11:2]) + c][7:0]});
        write_register(ADDR_CTRL, shadow[ADDR_CTRL[11:2]] | CTRL_COMMIT);
        remap_commit_cycle = write_response_cycle;
      end
    join
    drain(report_count, "commit in mid-traffic");
    check_counters(report_count, expected_crc_fail, codeword_count - report_count, expected_len_err,
                   "commit in mid-traffic");
    remap_on = 1'b0;
    configure();

    // Candidates disabled in the shadow only
    for (int c = 0; c < 27; c++)
      write_register(ADDR_CAND + 12'(4*c), 32'h0);
    check_all_registers("candidates disabled in the shadow");
    full_pass("candidates disabled in the shadow only");

    // Disabled candidates committed
    write_register(ADDR_CTRL, shadow[ADDR_CTRL[11:2]] | CTRL_COMMIT);
    clear_counters();
    begin_pass(0);
    send_codewords(0, codeword_count);
    drain(0, "candidates disabled and committed");
    check_counters(0, 0, codeword_count, 0, "candidates disabled and committed");

    // A register reset after an odd number of clears and presets must neither clear nor preset the
    // counters. The drop after the last preset moves CNT_DROPPED away from the preset value.
    if (clear_count % 2 == 0)
      write_register(ADDR_CTRL, shadow[ADDR_CTRL[11:2]] | CTRL_CLEAR);
    do
      write_register(ADDR_CNT_DROPPED, 32'h0000_0300);
    while (preset_count % 2 == 0);
    begin_pass(0);
    send_codewords(0, 1);
    drain(0, "one dropped codeword");
    read_counters(counts);
    if (counts[2] !== 32'h0000_0301)
      fail($sformatf("CNT_DROPPED %h after a preset of 0x300 and one drop", counts[2]));
    pulse_resets(1'b0, 1'b1, -1, fall_cycle);
    release_resets();
    background_stop = 1'b0;
    model_reset();
    repeat (8) @(posedge core_clk);
    check_counters(int'(counts[0]), int'(counts[1]), int'(counts[2]), int'(counts[3]),
                   "register reset after an odd number of clears and presets");
    check_all_registers("after a register reset");

    // The same for a core reset, with the release at either clock phase
    for (int phase = 0; phase < 2; phase++) begin
      write_register(ADDR_CTRL, CTRL_CLEAR);
      if (clear_count % 2 == 0)
        write_register(ADDR_CTRL, CTRL_CLEAR);
      while (reg_clk != phase[0])
        @(negedge core_clk);
      assert_resets(1'b1, 1'b0);
      #(period_ns * RESET_CYCLES);
      release_resets();
      fork
        begin
          begin_pass(0);
          send_codewords(0, 1);
        end
        axi_read(ADDR_CNT_DECODED, 1'b1, read_value, read_done);
      join
      if (read_done && read_value !== 32'h0)
        fail($sformatf("CNT_DECODED %h in the first cycle after a core reset", read_value));
      drain(0, "dropped codeword after a core reset");
      check_counters(0, 0, 1, 0, $sformatf("core reset released with reg_clk %0d after an odd number of clears",
                                           phase));
      write_register(ADDR_CTRL, CTRL_CLEAR);
      check_counters(0, 0, 0, 0, $sformatf("clear after a core reset released with reg_clk %0d", phase));
    end

    // Back to the case configuration
    configure();
    counter_presets();
    full_pass("after the register tests");
  endtask

  // Test: resets in mid-traffic
  task automatic test_resets(input bit core, input bit regs);
    longint fall_cycle;
    longint stop_cycle;
    logic [31:0] read_value;
    logic [31:0] write_value;
    bit read_done;
    bit write_done;
    int lower;
    int upper;
    int wait_cycles;
    longint pass_length;

    configure();
    pass_length = core_cycle;
    full_pass("before the resets");
    pass_length = core_cycle - pass_length;

    for (int round = 0; round < reset_rounds; round++) begin
      string where;
      where = $sformatf("reset round %0d", round);
      clear_counters();
      begin_pass(report_count);
      wait_cycles = 10 + random_below(RNG_MAIN, int'(pass_length));
      fork
        background_registers();
        send_codewords(0, codeword_count);
      join_none
      repeat (wait_cycles) @(posedge core_clk);
      if (!core)
        source_hold = 1'b1;
      pulse_resets(core, regs, round % 2, fall_cycle);
      $display("%s: reset (core %0d, registers %0d) at core cycle %0d, %s half of the register clock period",
               where, core, regs, fall_cycle, round % 2 == 0 ? "first" : "second");

      // An access and a beat in the first cycle after the reset ends
      release_resets();
      source_hold = 1'b0;
      if (regs)
        model_reset();
      // After a core reset alone the configuration must stay as it is, so the write repeats the shadow value.
      write_value = regs ? random_word() : shadow[ADDR_POOL_SCI2_RE[11:2]];
      read_done = 1'b0;
      write_done = 1'b0;
      if (core) begin
        begin_pass(regs ? 0 : report_count);
        fork
          send_codewords(0, regs ? 1 : codeword_count);
          if (!read_channel_busy)
            axi_read(regs ? ADDR_POOL_E1 : ADDR_CNT_DECODED, 1'b1, read_value, read_done);
          if (regs || read_channel_busy)
            axi_write(ADDR_POOL_SCI2_RE, write_value, 4'hF, 1'b1, write_done);
        join
      end else begin
        fork
          axi_read(ADDR_POOL_E1, 1'b1, read_value, read_done);
          axi_write(ADDR_POOL_SCI2_RE, write_value, 4'hF, 1'b1, write_done);
        join
      end
      if (read_done && read_value !== 32'h0)
        fail($sformatf("%s: first read after the reset returned %h, expected 0", where, read_value));
      if (write_done)
        model_write(ADDR_POOL_SCI2_RE, write_value, 4'hF);
      while (source_running || background_running)
        @(posedge core_clk);
      background_stop = 1'b0;

      if (core && !regs) begin
        // The first beat after a core reset starts a codeword, and decoding goes on.
        drain(report_count, where);
        check_counters(report_count, expected_crc_fail, codeword_count - report_count, expected_len_err, where);
        check_all_registers($sformatf("%s, after a core reset", where));
      end else if (core && regs) begin
        drain(0, where);
        check_counters(0, 0, 1, 0, $sformatf("%s, codeword offered after both resets", where));
        check_all_registers($sformatf("%s, after both resets", where));
        configure();
      end else begin
        // Codewords started before the register reset finish, later ones are dropped.
        lower = 0;
        upper = 0;
        for (int r = 0; r < report_count; r++) begin
          if (first_beat_cycle[report_codeword[r]] >= 0
              && first_beat_cycle[report_codeword[r]] < fall_cycle)
            lower = r + 1;
          if (first_beat_cycle[report_codeword[r]] >= 0
              && first_beat_cycle[report_codeword[r]] < fall_cycle + 2 * RESET_WINDOW_EDGES + 4)
            upper = r + 1;
        end
        pass_limit = upper;
        drain(lower, where);
        if (pass_reports > upper)
          fail($sformatf("%s: %0d reports, but only %0d codewords were started before the register reset",
                         where, pass_reports, upper));
        check_all_registers($sformatf("%s, after a register reset", where));
        configure();
      end
    end
    full_pass("after the resets");
  endtask

  // Test: resets stepped through the transfers between the clocks
  //
  // Each trial makes one transfer (a commit, a counter clear, a counter event read from the
  // register domain, or the capture of the configuration by a codeword's first beat) and asserts
  // a reset at a fixed offset from it, or releases a reset and starts the transfer a fixed number
  // of core cycles later. The offsets step by one core cycle over the cycles of the crossing.
  localparam int TRANSFER_COMMIT = 0;
  localparam int TRANSFER_CLEAR = 1;
  localparam int TRANSFER_STATUS = 2;
  localparam int TRANSFER_CAPTURE = 3;
  localparam int STEP_LEAD = 4;
  localparam int ASSERT_FIRST = -3;
  localparam int ASSERT_LAST = 8;
  localparam int RELEASE_LAST = 5;
  localparam logic [31:0] STEP_PRESET = 32'h0000_0100;

  string transfer_names [4] = '{"commit", "clear", "status", "capture"};
  bit step_rise = 1'b0;
  bit poll_stop = 1'b0;
  bit poll_running = 1'b0;
  int poll_reads = 0;

  // Reads of CNT_DROPPED and STATUS back to back. A count may only rise, or fall to 0 once a core
  // reset is involved, and STATUS may only show busy.
  task automatic poll_status(input bit core, input logic [31:0] low, input logic [31:0] high, input string where);
    logic [31:0] value;
    logic [31:0] previous;
    logic [31:0] status;
    bit done;
    bit zeroed;

    previous = low;
    zeroed = 1'b0;
    poll_reads = 0;
    poll_running = 1'b1;
    while (!poll_stop) begin
      axi_read(ADDR_CNT_DROPPED, 1'b1, value, done);
      if (done) begin
        poll_reads++;
        if (!(value >= low && value <= high) && !(core && value <= 1))
          fail($sformatf("%s: CNT_DROPPED read %0d, expected %0d to %0d", where, value, low, high));
        else if (value < previous && !(core && !zeroed && value <= 1))
          fail($sformatf("%s: CNT_DROPPED read %0d after %0d", where, value, previous));
        if (core && value < low)
          zeroed = 1'b1;
        previous = value;
      end
      axi_read(ADDR_STATUS, 1'b1, status, done);
      if (done && status[31:1] != '0)
        fail($sformatf("%s: STATUS read %h", where, status));
      if (!done)
        @(posedge reg_clk);
    end
    poll_running = 1'b0;
  endtask

  task automatic step_transfer(input int transfer, output bit write_done);
    longint accept_cycle;
    logic [31:0] data;
    write_done = 1'b0;
    case (transfer)
      TRANSFER_COMMIT: begin
        data = shadow[ADDR_CTRL[11:2]] | CTRL_COMMIT;
        axi_write(ADDR_CTRL, data, 4'hF, 1'b1, write_done);
        if (write_done) begin
          model_write(ADDR_CTRL, data, 4'hF);
          remap_commit_cycle = write_response_cycle;
        end
      end
      TRANSFER_CLEAR: begin
        data = shadow[ADDR_CTRL[11:2]] | CTRL_CLEAR;
        axi_write(ADDR_CTRL, data, 4'hF, 1'b1, write_done);
        if (write_done)
          model_write(ADDR_CTRL, data, 4'hF);
      end
      TRANSFER_STATUS:
        send_beat(dropped_beat(), accept_cycle);
      default:
        send_codewords(0, 1);
    endcase
  endtask

  task automatic step_trial(input int transfer, input bit core, input bit regs, input bit release_step,
                            input int offset, input int phase);
    string where;
    longint fall_cycle;
    logic [31:0] values [4];
    logic [31:0] initial_counts [4];
    bit write_done;
    bit regs_zero;
    bit crc_fail;
    int reports;
    int capture_limit;
    logic [31:0] expected [4];

    where = $sformatf("%s, %s%s%s, %s step %0d%s", transfer_names[transfer], core ? "core" : "",
                      core && regs ? " and " : "", regs ? "register" : "", release_step ? "release" : "assertion",
                      offset, release_step ? $sformatf(" phase %0d", phase) : "");

    // Known counters, and the change that a commit should carry
    for (int i = 0; i < 4; i++) begin
      initial_counts[i] = STEP_PRESET * (i + 1);
      write_register(ADDR_CNT_DECODED + 12'(4 * i), initial_counts[i]);
    end
    remap_on = 1'b0;
    if (transfer == TRANSFER_COMMIT) begin
      for (int c = 0; c < 27; c++)
        remap_subchannel[c] = shadow[(ADDR_CAND[11:2]) + c][12:8] ^ (c == 0 ? 5'h15 : 5'h00);
      write_register(ADDR_CAND, {shadow[ADDR_CAND[11:2]][31:13], remap_subchannel[0], shadow[ADDR_CAND[11:2]][7:0]});
      remap_commit_cycle = 64'h7FFF_FFFF_FFFF_FFFF;
      remap_seen = 1'b0;
      remap_on = 1'b1;
    end
    // The capture's own codeword is reported after a core reset's release, may be after a register
    // reset's assertion, and is cut by a core reset's assertion or dropped after a register reset.
    capture_limit = transfer == TRANSFER_CAPTURE && (release_step ? !regs : !core) ? 1 : 0;
    begin_pass(capture_limit);
    poll_stop = 1'b0;
    step_rise = 1'b0;
    if (transfer == TRANSFER_STATUS)
      fork
        poll_status(core, STEP_PRESET * 3, STEP_PRESET * 3 + 1, where);
      join_none
    @(posedge reg_clk);
    fork
      begin
        if (release_step)
          #(period_ns * (real'(phase) + 0.25));
        else
          #(period_ns * (real'(STEP_LEAD + offset) + 0.25));
        fall_cycle = core_cycle;
        assert_resets(core, regs);
        #(period_ns * RESET_CYCLES);
        release_resets();
        if (regs)
          model_reset();
        step_rise = 1'b1;
      end
      begin
        if (release_step) begin
          while (!step_rise)
            #(period_ns / 16.0);
          repeat (offset) @(posedge core_clk);
        end else
          repeat (STEP_LEAD) @(posedge core_clk);
        step_transfer(transfer, write_done);
      end
    join
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    poll_stop = 1'b1;
    while (poll_running)
      @(posedge reg_clk);
    regs_zero = regs;
    if ((transfer == TRANSFER_COMMIT || transfer == TRANSFER_CLEAR) && !regs && !write_done)
      fail($sformatf("%s: the write got no response through a core reset", where));

    // What follows the trial: a codeword that must be reported with the configuration in force, or
    // dropped when a register reset has zeroed it.
    reports = 0;
    if (transfer == TRANSFER_CAPTURE) begin
      drain(0, where);
      reports = pass_reports;
      if (release_step && !regs && reports == 0)
        fail($sformatf("%s: the codeword after a core reset was not reported", where));
      if (!release_step && regs && !core && first_beat_cycle[0] >= 0 && first_beat_cycle[0] < fall_cycle
          && reports == 0)
        fail($sformatf("%s: a codeword taken before the register reset was not reported", where));
    end
    if (transfer != TRANSFER_STATUS && transfer != TRANSFER_CAPTURE && regs && release_step && !write_done)
      fail($sformatf("%s: the write after the register reset got no response", where));
    if (transfer != TRANSFER_STATUS) begin
      begin_pass(regs_zero ? 0 : 1);
      send_codewords(0, 1);
      drain(regs_zero ? 0 : 1, where);
    end
    if (transfer == TRANSFER_COMMIT && !regs && !remap_seen)
      fail($sformatf("%s: the codeword after the commit did not carry its subchannel", where));
    remap_on = 1'b0;

    // Counters. A core reset clears them and a register reset alone keeps them. A clear whose write
    // was taken around a register reset may or may not act, but one answered before the pin fell
    // must have acted and one never offered must not.
    crc_fail = !report_mem[1][51];
    for (int i = 0; i < 4; i++)
      expected[i] = core || transfer == TRANSFER_CLEAR ? 32'h0 : initial_counts[i];
    if (transfer == TRANSFER_STATUS && (release_step || !core))
      expected[2] += 1;
    if (transfer == TRANSFER_CAPTURE && (release_step || !core)) begin
      expected[0] += 32'(reports);
      expected[1] += 32'(reports * crc_fail);
      expected[2] += 32'(1 - reports);
    end
    if (transfer != TRANSFER_STATUS && regs)
      expected[2] += 1;
    if (transfer != TRANSFER_STATUS && !regs) begin
      expected[0] += 1;
      expected[1] += 32'(crc_fail);
    end
    read_counters(values);
    if (transfer == TRANSFER_CLEAR && regs && !core && !release_step && values[0] != 0) begin
      // the clear did not act
      if (write_done && write_response_cycle < fall_cycle)
        fail($sformatf("%s: a clear answered before the reset did not act", where));
      expected = initial_counts;
      expected[2] += 1;
    end
    if (transfer == TRANSFER_CLEAR && regs && !core && !release_step && offset < 0 && values[0] == 0)
      fail($sformatf("%s: the counters were cleared by a write never offered", where));
    for (int i = 0; i < 4; i++)
      if (values[i] !== expected[i])
        fail($sformatf("%s: counter %0d reads %0d, expected %0d", where, i, values[i], expected[i]));
    if (transfer == TRANSFER_STATUS && poll_reads == 0)
      fail($sformatf("%s: no read completed", where));
    if (regs)
      check_register(ADDR_CTRL, where);
    check_idle(where);

    // Back to the case configuration
    if (regs)
      configure(1'b1, 1'b1);
    else if (transfer == TRANSFER_COMMIT) begin
      write_register(ADDR_CAND, reg_mem_value(ADDR_CAND));
      write_register(ADDR_CTRL, shadow[ADDR_CTRL[11:2]] | CTRL_COMMIT);
    end
  endtask

  task automatic test_reset_steps();
    configure(1'b1, 1'b1);
    for (int transfer = 0; transfer < 4; transfer++)
      for (int kind = 1; kind < 4; kind++) begin
        for (int offset = ASSERT_FIRST; offset <= ASSERT_LAST; offset++)
          step_trial(transfer, kind[0], kind[1], 1'b0, offset, 0);
        for (int phase = 0; phase < 2; phase++)
          for (int offset = 0; offset <= RELEASE_LAST; offset++)
            step_trial(transfer, kind[0], kind[1], 1'b1, offset, phase);
      end
    clear_counters();
    full_pass("after the reset steps");
  endtask

  // End of run
  task automatic finish_run();
    $display("%s: %0d core cycles, %0d reports held to an exact cycle, %0d to a range", run_label, core_cycle,
             exact_count, range_count);
    if (worst_512 >= 0)
      $display("FIGURE decode_cycles_512 %0d", worst_512);
    if (worst_1024 >= 0)
      $display("FIGURE decode_cycles_1024 %0d", worst_1024);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
    // The calling process runs on after $finish in some simulators, so it is held here.
    wait (1'b0);
  endtask

  always @(posedge core_clk)
    if (error_count >= ERROR_LIMIT) begin
      $display("stopping after %0d errors", error_count);
      finish_run();
    end

  initial begin
    string llr_mode;
    string report_mode;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_list));
    split_case_list();
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("resets=%d", reset_rounds));
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    if ($value$plusargs("llr=%s", llr_mode))
      llr_gaps = llr_mode != "b2b";
    if ($value$plusargs("rpt=%s", report_mode))
      report_random = report_mode == "random";
    run_label = $sformatf("test %s case %s seed %0d", test_name, case_list, seed);
    for (int i = 0; i < 6; i++)
      rng[i] = (64'h9E37_79B9_7F4A_7C15 * (64'(seed) + 1)) ^ (64'hD1B5_4A32_D192_ED03 * (i + 1));
    model_reset();
    ready_at = new[watchdog_cycles + 2];
    bus_in_valid = 1'b1;
    bus_in_data = random_bus_word();
    $display("%s, core period %0.3f ns", run_label, period_ns);

    fork
      generate_clocks();
      begin
        #(period_ns * watchdog_cycles);
        fail($sformatf("watchdog: run not finished after %0d core cycles", watchdog_cycles));
        finish_run();
      end
    join_none

    load_case();
    initial_reset();
    if (test_name == "regs")
      test_registers();
    else if (test_name == "reset_core")
      test_resets(1'b1, 1'b0);
    else if (test_name == "reset_reg")
      test_resets(1'b0, 1'b1);
    else if (test_name == "reset_both")
      test_resets(1'b1, 1'b1);
    else if (test_name == "reset_steps")
      test_reset_steps();
    else if (test_name inside {"workload", "random", "extremes", "drops", "backpressure"})
      test_stream();
    else
      fail($sformatf("unknown test %s", test_name));
    finish_run();
  end
endmodule
