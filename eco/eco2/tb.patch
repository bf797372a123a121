--- a/lienz_scd_tb.sv
+++ b/lienz_scd_tb.sv
@@ -28,10 +28,14 @@
   localparam int ERROR_LIMIT = 20;
   localparam int CLEAR_SWEEP = 24;
   localparam int CLEAR_DELAY = 12;
+  localparam int HELD_TIMEOUT = 20000;
+  localparam int HELD_QUIET = 3000;
+  localparam int HELD_MARGIN = 2;
 
   localparam logic [11:0] ADDR_ID = 12'h000;
   localparam logic [11:0] ADDR_CTRL = 12'h004;
   localparam logic [11:0] ADDR_STATUS = 12'h008;
+  localparam logic [11:0] ADDR_REVISION = 12'h00C;
   localparam logic [11:0] ADDR_CNT_DECODED = 12'h010;
   localparam logic [11:0] ADDR_CNT_CRC_FAIL = 12'h014;
   localparam logic [11:0] ADDR_CNT_DROPPED = 12'h018;
@@ -44,10 +48,18 @@
   localparam logic [11:0] ADDR_RATE = 12'h080;
   localparam logic [11:0] ADDR_CAND = 12'h100;
   localparam logic [31:0] ID_VALUE = 32'h5CD0_0100;
+  localparam logic [31:0] REVISION_VALUE = 32'h0000_0001;
 
   localparam logic [31:0] CTRL_ENABLE = 32'h1;
   localparam logic [31:0] CTRL_COMMIT = 32'h2;
   localparam logic [31:0] CTRL_CLEAR = 32'h4;
+  localparam logic [31:0] STATUS_BUSY = 32'h1;
+  localparam logic [31:0] STATUS_HELD = 32'h2;
+
+  // What the bench knows of STATUS.rpt_held
+  localparam int HELD_CLEAR = 0;
+  localparam int HELD_SET = 1;
+  localparam int HELD_OPEN = 2;
 
   localparam int RNG_MAIN = 0;
   localparam int RNG_LLR = 1;
@@ -67,6 +79,8 @@
   real period_ns = 1.176;
   bit llr_gaps = 1'b1;
   bit report_random = 1'b0;
+  bit report_late = 1'b0;
+  bit report_manual = 1'b0;
   int reset_rounds = 3;
   longint watchdog_cycles = 1_000_000;
   int list_size = 0;
@@ -409,6 +423,7 @@
   bit write_channel_busy = 1'b0;
   bit read_channel_busy = 1'b0;
   longint write_accept_cycle = 0;
+  longint write_accept_core = 0;
   longint write_response_cycle = 0;
   longint read_accept_cycle = 0;
 
@@ -455,6 +470,7 @@
     axi_awvalid = 1'b0;
     axi_wvalid = 1'b0;
     write_accept_cycle = reg_cycle;
+    write_accept_core = core_cycle;
 
     waited = 0;
     while (address_taken && data_taken && !axi_abort && waited < AXI_TIMEOUT) begin
@@ -533,6 +549,8 @@
   logic [31:0] shadow [1024];
   int clear_count = 0;
   int preset_count = 0;
+  int held_state = HELD_CLEAR;
+  int held_clears = 0;
 
   function automatic logic [31:0] field_mask(logic [11:0] byte_addr);
     logic [11:0] addr;
@@ -569,6 +587,8 @@
   function automatic logic [31:0] model_read(logic [11:0] addr);
     if (addr[11:2] == ADDR_ID[11:2])
       return {ID_VALUE[31:4], 4'(list_size)};
+    if (addr[11:2] == ADDR_REVISION[11:2])
+      return REVISION_VALUE;
     return shadow[addr[11:2]] & field_mask(addr);
   endfunction
 
@@ -581,6 +601,22 @@
       clear_count++;
     if (is_counter(addr) && strb == 4'hF)
       preset_count++;
+    if (addr[11:2] == ADDR_STATUS[11:2] && strb[0] && data[1]) begin
+      held_clears++;
+      held_state = report_random || report_manual ? HELD_OPEN : HELD_CLEAR;
+    end
+  endfunction
+
+  // STATUS.rpt_held is sticky, so once read as 1 it stays until a clear or a core reset.
+  function automatic void check_status(logic [31:0] status, string context_text);
+    if (status[31:2] !== '0)
+      fail($sformatf("%s: STATUS %h has bits beyond busy and rpt_held", context_text, status));
+    else if (status[1] === 1'b1 && held_state == HELD_CLEAR)
+      fail($sformatf("%s: STATUS %h, but no report can have been held back", context_text, status));
+    else if (status[1] !== 1'b1 && held_state == HELD_SET)
+      fail($sformatf("%s: STATUS %h, rpt_held fell without a clear or a core reset", context_text, status));
+    else if (status[1] === 1'b1)
+      held_state = HELD_SET;
   endfunction
 
   function automatic void model_reset();
@@ -647,8 +683,10 @@
     logic [31:0] status;
     bit done;
     axi_read(ADDR_STATUS, 1'b0, status, done);
-    if (done && status !== 32'h0)
+    if (done && status[0] !== 1'b0)
       fail($sformatf("%s: STATUS %h, expected idle", context_text, status));
+    else if (done)
+      check_status(status, context_text);
   endtask
 
   task automatic clear_counters();
@@ -821,6 +859,8 @@
   bit rule_order;
   longint rule_scan_end;
   longint rule_accepted;
+  bit rule_held;
+  bit rule_held_open;
 
   function automatic void rule_reset();
     rule_valid = 1'b1;
@@ -831,6 +871,8 @@
     rule_order = 1'b0;
     rule_scan_end = -1000;
     rule_accepted = -1000;
+    rule_held = 1'b0;
+    rule_held_open = 1'b0;
   endfunction
 
   function automatic longint max2(longint a, longint b);
@@ -899,6 +941,15 @@
     rule_release[rule_order] = take + longint'(timing[31:16]);
     rule_order = !rule_order;
     accepted = take + longint'(timing[15:0]);
+
+    // A finished result that waits for the header two reports back is held by a full queue. We
+    // count it finished from the edge at which the sequencer could first take it. Where the header
+    // goes one or two edges before that, the result registers may already count as finished, so
+    // either reading of rpt_held is accepted.
+    if (rule_reports >= 2 && header_at[rule_reports - 2] >= accepted)
+      rule_held = 1'b1;
+    else if (rule_reports >= 2 && header_at[rule_reports - 2] >= accepted - HELD_MARGIN)
+      rule_held_open = 1'b1;
     if (rule_reports >= 1)
       accepted = max2(accepted, push_at[rule_reports - 1] + 1);
     if (rule_reports >= 2)
@@ -931,7 +982,15 @@
   logic [4:0] remap_subchannel [27];
   longint remap_commit_cycle = 0;
 
+  int held_pass_start = HELD_CLEAR;
+  int held_pass_clears = 0;
+  int late_words = 0;
+
   task automatic begin_pass(input int limit);
+    held_pass_start = held_state;
+    held_pass_clears = held_clears;
+    if (held_state == HELD_CLEAR && (report_random || report_manual))
+      held_state = HELD_OPEN;
     pass_reports = 0;
     pass_limit = limit;
     skip_holds = 1'b0;
@@ -1071,7 +1130,14 @@
     if (core_low_edges >= RESET_WINDOW_EDGES)
       sink_word = 0;
 
-    if (!report_random)
+    // The late receiver raises rpt_ready only for a word it has seen waiting.
+    if (report_late && rpt_valid === 1'b1 && rpt_ready !== 1'b1)
+      late_words++;
+    if (report_manual)
+      ;
+    else if (report_late)
+      rpt_ready <= rpt_valid === 1'b1 && rpt_ready !== 1'b1;
+    else if (!report_random)
       rpt_ready <= 1'b1;
     else if (stall_left > 0) begin
       stall_left--;
@@ -1110,16 +1176,39 @@
     status = 32'h1;
     while (idle < DRAIN_TIMEOUT) begin
       axi_read(ADDR_STATUS, 1'b0, status, done);
-      if (done && status === 32'h0)
+      if (done && status[0] === 1'b0)
         break;
       repeat (50) @(posedge core_clk);
       idle += 50;
     end
-    if (status !== 32'h0)
+    if (status[0] !== 1'b0)
       fail($sformatf("%s: STATUS %h, still busy %0d cycles after the last expected report", context_text, status,
                      DRAIN_TIMEOUT));
+    else
+      held_after_pass(status, context_text);
   endtask
 
+  // Once a pass has ended, the queueing rule tells whether it held a finished report back, unless
+  // a clear was written during it or the rule lost track.
+  function automatic void held_after_pass(logic [31:0] status, string context_text);
+    int expected;
+    expected = HELD_OPEN;
+    if (held_clears == held_pass_clears && rule_valid && rule_reports == pass_reports)
+      expected = rule_held || held_pass_start == HELD_SET ? HELD_SET
+                 : rule_held_open || held_pass_start == HELD_OPEN ? HELD_OPEN : HELD_CLEAR;
+    if (expected != HELD_OPEN && status[1] !== (expected == HELD_SET)) begin
+      fail($sformatf("%s: STATUS %h after the pass, but the queueing rule %s", context_text, status,
+                     expected == HELD_SET ? "held a finished report back for a full queue"
+                                          : "held no finished report back"));
+      return;
+    end
+    if (expected != HELD_OPEN)
+      held_state = expected;
+    else if (rule_held_open && held_state == HELD_CLEAR)
+      held_state = HELD_OPEN;
+    check_status(status, context_text);
+  endfunction
+
   // Register traffic beside the stream
   bit background_stop = 1'b0;
   bit background_running = 1'b0;
@@ -1149,9 +1238,9 @@
       end else begin
         axi_read(addr, 1'b0, data, done);
         if (done && falls == reg_falls && reg_rst_n) begin
-          if (addr == ADDR_STATUS && data[31:1] != '0)
-            fail($sformatf("STATUS %h has bits beyond busy", data));
-          else if (addr != ADDR_STATUS && data !== model_read(addr))
+          if (addr == ADDR_STATUS)
+            check_status(data, "read during traffic");
+          else if (data !== model_read(addr))
             fail($sformatf("read 0x%03h during traffic: got %h, expected %h", addr, data, model_read(addr)));
         end
       end
@@ -1174,6 +1263,8 @@
       source_stop = 1'b1;
       if (source_started > 0)
         rule_valid = 1'b0;
+      if (held_state == HELD_SET)
+        held_state = HELD_OPEN;
     end
     if (regs) begin
       reg_rst_n = 1'b0;
@@ -1185,8 +1276,11 @@
 
   task automatic release_resets();
     // A register reset alone leaves the LLR stream running, so a beat that waits keeps llr_valid high.
-    if (!core_rst_n)
+    if (!core_rst_n) begin
       llr_valid = 1'b0;
+      held_state = HELD_CLEAR;
+      held_pass_start = HELD_CLEAR;
+    end
     core_rst_n = 1'b1;
     reg_rst_n = 1'b1;
     axi_abort = 1'b0;
@@ -1805,8 +1899,8 @@
         previous = value;
       end
       axi_read(ADDR_STATUS, 1'b1, status, done);
-      if (done && status[31:1] != '0)
-        fail($sformatf("%s: STATUS read %h", where, status));
+      if (done)
+        check_status(status, where);
       if (!done)
         @(posedge reg_clk);
     end
@@ -1997,6 +2091,281 @@
     full_pass("after the reset steps");
   endtask
 
+  // Test: STATUS.rpt_held and REVISION
+  task automatic stall_reports();
+    settle();
+    report_manual = 1'b1;
+    rpt_ready = 1'b0;
+    if (held_state == HELD_CLEAR)
+      held_state = HELD_OPEN;
+  endtask
+
+  task automatic resume_reports();
+    settle();
+    rpt_ready = 1'b1;
+    report_manual = 1'b0;
+  endtask
+
+  task automatic expect_status(input logic [31:0] expected, input string context_text);
+    logic [31:0] status;
+    bit done;
+    axi_read(ADDR_STATUS, 1'b1, status, done);
+    if (done && status !== expected)
+      fail($sformatf("%s: STATUS %h, expected %h", context_text, status, expected));
+    held_state = expected[1] ? HELD_SET : HELD_CLEAR;
+  endtask
+
+  task automatic clear_held(input string context_text);
+    write_register(ADDR_STATUS, STATUS_HELD);
+    expect_status(32'h0, context_text);
+  endtask
+
+  // The first three codewords of the case are first stages. Against a stalled receiver the first two
+  // reports fill the queue and the third result waits in the decoder, with rpt_held set from then on.
+  task automatic hold_back(input string context_text, input bit check_full_queue = 1'b0);
+    logic [31:0] status;
+    longint start;
+    bit done;
+
+    stall_reports();
+    begin_pass(3);
+    if (check_full_queue) begin
+      send_codewords(0, 2);
+      repeat (HELD_QUIET) @(posedge core_clk);
+      expect_status(STATUS_BUSY, $sformatf("%s, two reports queued", context_text));
+      held_state = HELD_OPEN;
+      send_codewords(2, 1);
+    end else
+      send_codewords(0, 3);
+
+    start = core_cycle;
+    status = '0;
+    while (status[1] !== 1'b1 && core_cycle - start < HELD_TIMEOUT) begin
+      axi_read(ADDR_STATUS, 1'b1, status, done);
+      if (done)
+        check_status(status, context_text);
+    end
+    if (status !== (STATUS_BUSY | STATUS_HELD))
+      fail($sformatf("%s: STATUS %h with a third report held back, expected 3", context_text, status));
+    held_state = HELD_SET;
+  endtask
+
+  task automatic release_held(input string context_text);
+    resume_reports();
+    drain(3, context_text);
+  endtask
+
+  // A W1C against the last edge of a hold-back. The stall ends step cycles after a fixed point, so
+  // header 0 transfers on the last edge with a full queue, and the W1C starts CLEAR_DELAY cycles after
+  // that point. The clear acts on the core edge after the register edge that performs the write,
+  // which is the edge that took it or a later one, so its distance from the accept edge plus one is
+  // even. Counted from there, the first offset of the header at which the bit reads 1 is therefore
+  // even when the set wins and odd when the clear wins. The readings must rise once with the offset,
+  // and both must occur.
+  task automatic clear_against_hold();
+    logic [31:0] status;
+    bit write_done;
+    bit read_done;
+    int offset;
+    int last_zero;
+    int first_one;
+
+    last_zero = -1000;
+    first_one = 1000;
+    for (int step = 0; step < CLEAR_SWEEP; step++) begin
+      hold_back($sformatf("clear sweep step %0d", step));
+      @(posedge reg_clk);
+      fork
+        begin
+          repeat (CLEAR_DELAY) @(posedge core_clk);
+          axi_write(ADDR_STATUS, STATUS_HELD, 4'hF, 1'b1, write_done);
+          if (write_done)
+            model_write(ADDR_STATUS, STATUS_HELD, 4'hF);
+        end
+        begin
+          repeat (step) @(posedge core_clk);
+          resume_reports();
+        end
+      join
+      held_state = HELD_OPEN;
+      drain(3, $sformatf("clear sweep step %0d", step));
+      axi_read(ADDR_STATUS, 1'b1, status, read_done);
+      offset = int'(header_at[0] - write_accept_core - 1);
+      if (read_done && status !== 32'h0 && status !== STATUS_HELD)
+        fail($sformatf("clear sweep step %0d: STATUS %h", step, status));
+      else if (read_done && status[1] && offset < first_one)
+        first_one = offset;
+      else if (read_done && !status[1] && offset > last_zero)
+        last_zero = offset;
+      held_state = status[1] === 1'b1 ? HELD_SET : HELD_CLEAR;
+      if (status[1] === 1'b1)
+        clear_held($sformatf("clear sweep step %0d", step));
+    end
+
+    $display("clear sweep: rpt_held 0 up to header offset %0d, 1 from %0d on", last_zero, first_one);
+    if (last_zero == -1000 || first_one == 1000)
+      fail("the clear sweep never crossed the last edge of the hold-back");
+    else if (first_one != last_zero + 1)
+      fail($sformatf("clear sweep: rpt_held 0 up to header offset %0d but 1 from %0d on", last_zero, first_one));
+    else if (first_one < 0)
+      fail($sformatf("clear sweep: the W1C acted %0d cycles before the edge after its write was taken", -first_one));
+    else if (first_one % 2 != 0)
+      fail($sformatf("clear sweep: a set on the edge of the W1C was lost (rpt_held 1 from header offset %0d on)",
+                     first_one));
+  endtask
+
+  task automatic test_held();
+    logic [31:0] counts_before [4];
+    logic [31:0] counts_after [4];
+    logic [31:0] value;
+    logic [3:0] strb;
+    logic [3:0] ignored_strobes [5];
+    bit write_done;
+    bit read_done;
+    longint fall_cycle;
+    int same_cycle_pairs;
+    int later_pairs;
+
+    ignored_strobes = '{4'b0000, 4'b0010, 4'b0100, 4'b1000, 4'b1110};
+
+    // Identity
+    check_register_value(ADDR_ID, 32'h5CD0_0107, "ID");
+    check_register_value(ADDR_REVISION, REVISION_VALUE, "REVISION");
+    for (int i = 0; i < 4; i++) begin
+      write_register(ADDR_REVISION | 12'(i), random_word(), 4'(random_below(RNG_MAIN, 16)));
+      check_register_value(ADDR_REVISION | 12'(random_below(RNG_MAIN, 4)), REVISION_VALUE, "REVISION after a write");
+    end
+    configure();
+    expect_status(32'h0, "configured");
+
+    // A receiver that takes every word a cycle late never fills the queue.
+    report_late = 1'b1;
+    late_words = 0;
+    pass_with_background("late receiver");
+    report_late = 1'b0;
+    if (late_words < 2 * report_count)
+      fail($sformatf("late receiver: %0d words waited, expected %0d", late_words, 2 * report_count));
+    expect_status(32'h0, "after the late receiver");
+
+    // A stalled receiver. Two queued reports alone leave the bit clear.
+    hold_back("stalled receiver", 1'b1);
+    repeat (HELD_QUIET) @(posedge core_clk);
+    expect_status(STATUS_BUSY | STATUS_HELD, "stalled receiver, later");
+    release_held("stalled receiver");
+    expect_status(STATUS_HELD, "after the stalled receiver");
+
+    // CTRL.clear leaves the bit.
+    clear_counters();
+    expect_status(STATUS_HELD, "after CTRL.clear");
+
+    // W1C writes that must be ignored
+    for (int i = 0; i < 6; i++) begin
+      strb = i < 5 ? ignored_strobes[i] : 4'(random_below(RNG_MAIN, 8) << 1);
+      write_register(ADDR_STATUS, STATUS_HELD | random_word(), strb);
+      expect_status(STATUS_HELD, $sformatf("W1C with wstrb %b", strb));
+    end
+    write_register(ADDR_STATUS, ~STATUS_HELD);
+    expect_status(STATUS_HELD, "write of 0 to rpt_held");
+
+    // W1C keeps the counters.
+    for (int i = 0; i < 4; i++)
+      write_register(ADDR_CNT_DECODED + 12'(4 * i), 32'h0000_1000 * (i + 1));
+    read_counters(counts_before);
+    write_register(ADDR_STATUS, STATUS_HELD, 4'b0001);
+    expect_status(32'h0, "W1C with wstrb 0001");
+    read_counters(counts_after);
+    for (int i = 0; i < 4; i++)
+      if (counts_after[i] !== counts_before[i])
+        fail($sformatf("W1C changed counter %0d from %h to %h", i, counts_before[i], counts_after[i]));
+
+    // A read taken with the W1C returns the bit before, and one taken later the cleared bit.
+    same_cycle_pairs = 0;
+    later_pairs = 0;
+    for (int i = 0; i < 4; i++) begin
+      hold_back("read with the W1C");
+      release_held("read with the W1C");
+      fork
+        axi_write(ADDR_STATUS, random_word() | STATUS_HELD, 4'hF, 1'b1, write_done);
+        begin
+          repeat (i / 2) @(posedge reg_clk);
+          axi_read(ADDR_STATUS, 1'b1, value, read_done);
+        end
+      join
+      model_write(ADDR_STATUS, STATUS_HELD, 4'hF);
+      if (read_accept_cycle <= write_accept_cycle && value !== STATUS_HELD)
+        fail($sformatf("STATUS read with its W1C: %h, expected %h", value, STATUS_HELD));
+      if (read_accept_cycle > write_accept_cycle && value !== 32'h0)
+        fail($sformatf("STATUS read after its W1C: %h, expected 0", value));
+      same_cycle_pairs += int'(read_accept_cycle == write_accept_cycle);
+      later_pairs += int'(read_accept_cycle > write_accept_cycle);
+      expect_status(32'h0, "after the W1C");
+    end
+    if (same_cycle_pairs == 0 || later_pairs == 0)
+      fail($sformatf("STATUS reads around a W1C: %0d taken with it and %0d after it, expected some of each",
+                     same_cycle_pairs, later_pairs));
+
+    clear_against_hold();
+
+    // A core reset clears the bit, idle or with a report still held back, which is then lost.
+    for (int held = 0; held < 2; held++) begin
+      hold_back("core reset");
+      if (held == 0)
+        release_held("core reset");
+      assert_resets(1'b1, 1'b0);
+      #(period_ns * RESET_CYCLES);
+      release_resets();
+      begin_pass(0);
+      resume_reports();
+      repeat (8) @(posedge core_clk);
+      expect_status(32'h0, held == 0 ? "core reset when idle" : "core reset with a report held back");
+      drain(0, "core reset");
+    end
+
+    // A W1C written during a core reset is dropped. The reset clears the bit anyway, so what the
+    // bench can see is that no clear acts after the reset: a new hold must set the bit and keep it.
+    // Both toggle parities, and the release with reg_clk either way.
+    for (int round = 0; round < 4; round++) begin
+      if (held_clears % 2 != round / 2)
+        clear_held("toggle parity");
+      settle();
+      core_rst_n = 1'b0;
+      repeat (RESET_CYCLES) @(posedge core_clk);
+      write_register(ADDR_STATUS, STATUS_HELD);
+      repeat (RESET_CYCLES) @(posedge core_clk);
+      while (reg_clk != round[0])
+        @(negedge core_clk);
+      core_rst_n = 1'b1;
+      held_state = HELD_CLEAR;
+      repeat (4) @(posedge core_clk);
+      expect_status(32'h0, $sformatf("W1C during a core reset, round %0d", round));
+      hold_back($sformatf("hold after a W1C during a core reset, round %0d", round));
+      repeat (HELD_QUIET / 4) @(posedge core_clk);
+      expect_status(STATUS_BUSY | STATUS_HELD, $sformatf("hold after a W1C during a core reset, round %0d", round));
+      release_held($sformatf("hold after a W1C during a core reset, round %0d", round));
+      expect_status(STATUS_HELD, $sformatf("after a W1C during a core reset, round %0d", round));
+      clear_held($sformatf("W1C after a core reset, round %0d", round));
+    end
+
+    // A register reset alone after an odd number of W1C writes makes no false clear.
+    if (held_clears % 2 == 0)
+      clear_held("toggle parity");
+    hold_back("register reset");
+    release_held("register reset");
+    pulse_resets(1'b0, 1'b1, -1, fall_cycle);
+    release_resets();
+    background_stop = 1'b0;
+    model_reset();
+    repeat (8) @(posedge core_clk);
+    expect_status(STATUS_HELD, "register reset after an odd number of W1C writes");
+    check_register_value(ADDR_ID, 32'h5CD0_0107, "ID after a register reset");
+    check_register_value(ADDR_REVISION, REVISION_VALUE, "REVISION after a register reset");
+    clear_held("W1C after a register reset");
+
+    configure();
+    pass_with_background("after the rpt_held tests");
+    expect_status(32'h0, "after the rpt_held tests");
+  endtask
+
   // End of run
   task automatic finish_run();
     $display("%s: %0d core cycles, %0d reports held to an exact cycle, %0d to a range", run_label, core_cycle,
@@ -2073,6 +2442,8 @@
       test_resets(1'b1, 1'b1);
     else if (test_name == "reset_steps")
       test_reset_steps();
+    else if (test_name == "rpt_held")
+      test_held();
     else if (test_name inside {"workload", "random", "extremes", "drops", "backpressure"})
       test_stream();
     else
