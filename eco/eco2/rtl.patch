--- a/lienz_scd.sv
+++ b/lienz_scd.sv
@@ -85,6 +85,7 @@
   logic [NUM_CAND-1:0]   cand_enable;
   logic [NUM_CAND*5-1:0] cand_subch;
   logic                  cnt_clear_toggle;
+  logic                  held_clear_toggle;
   logic                  cnt_preset_toggle;
   logic [1:0]            cnt_preset_index;
   logic [31:0]           cnt_preset_value;
@@ -95,6 +96,7 @@
   logic [31:0] cnt_dropped;
   logic [31:0] cnt_len_err;
   logic        status_busy;
+  logic        status_rpt_held;
 
   // codeword descriptor handshake
   logic        cw_req;
@@ -176,6 +178,7 @@
     .cand_enable       (cand_enable),
     .cand_subch        (cand_subch),
     .cnt_clear_toggle  (cnt_clear_toggle),
+    .held_clear_toggle (held_clear_toggle),
     .cnt_preset_toggle (cnt_preset_toggle),
     .cnt_preset_index  (cnt_preset_index),
     .cnt_preset_value  (cnt_preset_value),
@@ -183,7 +186,8 @@
     .cnt_crc_fail      (cnt_crc_fail),
     .cnt_dropped       (cnt_dropped),
     .cnt_len_err       (cnt_len_err),
-    .status_busy       (status_busy)
+    .status_busy       (status_busy),
+    .status_rpt_held   (status_rpt_held)
   );
 
   scd_sequencer u_sequencer (
@@ -196,6 +200,7 @@
     .cand_enable       (cand_enable),
     .cand_subch        (cand_subch),
     .cnt_clear_toggle  (cnt_clear_toggle),
+    .held_clear_toggle (held_clear_toggle),
     .cnt_preset_toggle (cnt_preset_toggle),
     .cnt_preset_index  (cnt_preset_index),
     .cnt_preset_value  (cnt_preset_value),
@@ -204,6 +209,7 @@
     .cnt_dropped       (cnt_dropped),
     .cnt_len_err       (cnt_len_err),
     .status_busy       (status_busy),
+    .status_rpt_held   (status_rpt_held),
     .cw_req            (cw_req),
     .cw_stage          (cw_stage),
     .cw_cand           (cw_cand),
--- a/scd_regs.sv
+++ b/scd_regs.sv
@@ -1,9 +1,9 @@
 // The register file is an AXI4-Lite slave on reg_clk over shadow registers, which a commit
 // copies into the active set that the core uses. Every handshake output is a register, and
 // an accepted address and its data are held for one cycle before the file is read or
-// written, so a read and a write in the same cycle return the old value. The counter clear
-// and the counter preset leave as toggles that the core edge-detects, the preset with its
-// counter index and value held beside it.
+// written, so a read and a write in the same cycle return the old value. The counter clear,
+// the counter preset and the clear of STATUS.rpt_held leave as toggles that the core
+// edge-detects, the preset with its counter index and value held beside it.
 module scd_regs
   import scd_pkg::*;
 #(
@@ -44,6 +44,7 @@
   output logic [NUM_CAND-1:0]   cand_enable,
   output logic [NUM_CAND*5-1:0] cand_subch,
   output logic                  cnt_clear_toggle,
+  output logic                  held_clear_toggle,
   output logic                  cnt_preset_toggle,
   output logic [1:0]            cnt_preset_index,
   output logic [31:0]           cnt_preset_value,
@@ -51,17 +52,22 @@
   input  logic [31:0]           cnt_crc_fail,
   input  logic [31:0]           cnt_dropped,
   input  logic [31:0]           cnt_len_err,
-  input  logic                  status_busy
+  input  logic                  status_busy,
+  input  logic                  status_rpt_held
 );
 
   // Revision 1 of the register map: bits 3:0 read the list size, every other bit as in revision 0
   // (0x5CD0_0100).
   localparam logic [31:0] ID_VALUE = {28'h5CD0_010, 4'(LIST_SIZE)};
 
+  // Metal revision, 1 from ECO 2 on. Word 3 read 0 in every build before it.
+  localparam logic [3:0] REVISION_VALUE = 4'd1;
+
   // word addresses
   localparam logic [9:0] ADDR_ID           = 10'h000;
   localparam logic [9:0] ADDR_CTRL         = 10'h001;
   localparam logic [9:0] ADDR_STATUS       = 10'h002;
+  localparam logic [9:0] ADDR_REVISION     = 10'h003;
   localparam logic [9:0] ADDR_CNT_DECODED  = 10'h004;
   localparam logic [9:0] ADDR_CNT_CRC_FAIL = 10'h005;
   localparam logic [9:0] ADDR_CNT_DROPPED  = 10'h006;
@@ -133,6 +139,7 @@
 
   // write decode
   logic       write_ctrl;
+  logic       write_status;
   logic       write_e1;
   logic       write_widths;
   logic       write_beta;
@@ -144,9 +151,11 @@
   logic       commit;
   logic       clear;
   logic       preset;
+  logic       held_clear;
 
   assign write_index  = aw_word_q[4:0];
   assign write_ctrl   = write && (aw_word_q == ADDR_CTRL);
+  assign write_status = write && (aw_word_q == ADDR_STATUS);
   assign write_e1     = write && (aw_word_q == ADDR_POOL_E1);
   assign write_widths = write && (aw_word_q == ADDR_POOL_WIDTHS);
   assign write_beta   = write && (aw_word_q == ADDR_POOL_BETA);
@@ -157,6 +166,7 @@
   assign commit       = write_ctrl && w_strobe_q[0] && w_data_q[1];
   assign clear        = write_ctrl && w_strobe_q[0] && w_data_q[2];
   assign preset       = write && (aw_word_q[9:2] == GROUP_COUNTERS) && (w_strobe_q == 4'b1111);
+  assign held_clear   = write_status && w_strobe_q[0] && w_data_q[1];
 
   // CTRL
   always_ff @(posedge clk) begin
@@ -186,6 +196,16 @@
     end
   end
 
+  // STATUS.rpt_held write-1-to-clear, dropped during a core reset like the clear. The toggle is
+  // loaded on every edge, with no enable, because its spare flop sits on the free-running clock.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      held_clear_toggle <= 1'b0;
+    end else begin
+      held_clear_toggle <= held_clear_toggle ^ (held_clear && core_rst_n);
+    end
+  end
+
   // The core reads the index and value only on a toggle change, so they need no reset.
   always_ff @(posedge clk) begin
     if (preset && core_rst_n) begin
@@ -376,7 +396,8 @@
     case (ar_word_q)
       ADDR_ID:           read_value = ID_VALUE;
       ADDR_CTRL:         read_value = {31'd0, cfg_enable};
-      ADDR_STATUS:       read_value = {31'd0, status_busy};
+      ADDR_STATUS:       read_value = {30'd0, status_rpt_held, status_busy};
+      ADDR_REVISION:     read_value = {28'd0, REVISION_VALUE};
       ADDR_CNT_DECODED:  read_value = cnt_decoded;
       ADDR_CNT_CRC_FAIL: read_value = cnt_crc_fail;
       ADDR_CNT_DROPPED:  read_value = cnt_dropped;
--- a/scd_sequencer.sv
+++ b/scd_sequencer.sv
@@ -19,6 +19,7 @@
   input  logic [NUM_CAND-1:0]   cand_enable,
   input  logic [NUM_CAND*5-1:0] cand_subch,
   input  logic                  cnt_clear_toggle,
+  input  logic                  held_clear_toggle,
   input  logic                  cnt_preset_toggle,
   input  logic [1:0]            cnt_preset_index,
   input  logic [31:0]           cnt_preset_value,
@@ -27,6 +28,7 @@
   output logic [31:0]           cnt_dropped,
   output logic [31:0]           cnt_len_err,
   output logic                  status_busy,
+  output logic                  status_rpt_held,
   input  logic                  cw_req,
   input  logic                  cw_stage,
   input  logic [4:0]            cw_cand,
@@ -428,4 +430,33 @@
     end
   end
 
+  // rpt_held clear from the register domain, under the counter clear's rule
+  logic held_clear_seen_q;
+  logic held_clear_event;
+
+  always_ff @(posedge clk) begin
+    held_clear_seen_q <= held_clear_toggle;
+  end
+
+  assign held_clear_event = rst_n && reg_rst_n && (held_clear_toggle != held_clear_seen_q);
+
+  // A finished report waits for the full queue when the decoder offers its result and the idle
+  // sequencer does not take it. In POST_IDLE res_ready is low only while the report queue holds
+  // two reports, because every edge that leaves the state in POST_IDLE loads res_ready with the
+  // queue's room after that edge (the first cycle after reset aside, in which res_valid is still
+  // low). The condition uses registers alone, so no new path starts at rpt_ready.
+  logic report_held;
+
+  assign report_held = res_valid && !res_ready && (state_q == POST_IDLE);
+
+  // The sticky bit is loaded on every edge, with no enable, because its spare flop sits on the
+  // free-running clock. A set on the clear's edge wins.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      status_rpt_held <= 1'b0;
+    end else begin
+      status_rpt_held <= report_held || (status_rpt_held && !held_clear_event);
+    end
+  end
+
 endmodule
