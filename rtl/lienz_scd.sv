// Lienz-SCD: sidelink control information decoder. Soft bits from the equalizer pass rate
// recovery into two ping-pong channel buffers, an SCL polar decoder with LIST_SIZE paths
// decodes them, and the sequencer turns the results into 64-bit reports. The block also
// carries a neighbour's 192-bit soft-bit bus through two pipeline registers.
module lienz_scd
  import scd_pkg::*;
#(
  // The list-size-8 derivative sets SCD_LIST_SIZE in its own design description.
`ifdef SCD_LIST_SIZE
  parameter int LIST_SIZE = `SCD_LIST_SIZE
`else
  parameter int LIST_SIZE = 7
`endif
) (
  // clocks and resets
  input  logic         core_clk,
  input  logic         reg_clk,
  input  logic         core_rst_n,
  input  logic         reg_rst_n,

  // LLR stream
  input  logic         llr_valid,
  output logic         llr_ready,
  input  logic [47:0]  llr_data,
  input  logic         llr_stage,
  input  logic [4:0]   llr_cand,
  input  logic         llr_last,

  // through-bus
  input  logic         bus_in_valid,
  input  logic [191:0] bus_in_data,
  output logic         bus_out_valid,
  output logic [191:0] bus_out_data,

  // SCI reports
  output logic         rpt_valid,
  input  logic         rpt_ready,
  output logic [63:0]  rpt_data,
  output logic         rpt_last,

  // AXI4-Lite
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  // scan, stitched after placement
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // reset synchronizers
  logic core_rst_n_sync;
  logic reg_rst_n_sync;

  scd_reset_sync u_core_rst_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_rst_n_sync)
  );

  scd_reset_sync u_reg_rst_sync (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .rst_n_out (reg_rst_n_sync)
  );

  // register domain to core
  scd_cfg_t              cfg;
  logic                  cfg_enable;
  logic [NUM_CAND-1:0]   cand_enable;
  logic [NUM_CAND*5-1:0] cand_subch;
  logic                  cnt_clear_toggle;
  logic                  cnt_preset_toggle;
  logic [1:0]            cnt_preset_index;
  logic [31:0]           cnt_preset_value;

  // core to register domain
  logic [31:0] cnt_decoded;
  logic [31:0] cnt_crc_fail;
  logic [31:0] cnt_dropped;
  logic [31:0] cnt_len_err;
  logic        status_busy;

  // codeword descriptor handshake
  logic        cw_req;
  logic        cw_stage;
  logic [4:0]  cw_cand;
  logic        cw_buf;
  logic        cw_ack;
  scd_desc_t   cw_desc;

  // fill completion
  logic        rr_done;
  logic        rr_done_buf;
  logic        rr_len_err;

  // buffer hand-over
  logic [1:0]  cb_full;
  logic [1:0]  cc_ready;
  logic        dec_take;
  logic        dec_buf;
  logic        dec_release;
  logic        dec_busy;

  // channel buffer read port
  logic        cb_rd_en;
  logic [6:0]  cb_rd_addr;
  logic [63:0] cb_rd_data;

  // frozen-bit stream
  logic        leaf_start;
  logic        leaf_next;
  logic        leaf_frozen;
  logic [6:0]  leaf_pos;
  logic [3:0]  cc_n_log;
  logic [6:0]  cc_k;
  logic [6:0]  cc_a;

  // decode results
  logic        res_valid;
  logic        res_ready;
  logic        res_buf;
  logic        res_crc_ok;
  logic [11:0] res_metric;
  logic [63:0] res_payload;

  scd_through_bus u_through_bus (
    .clk           (core_clk),
    .bus_in_valid  (bus_in_valid),
    .bus_in_data   (bus_in_data),
    .bus_out_valid (bus_out_valid),
    .bus_out_data  (bus_out_data)
  );

  scd_regs u_regs (
    .clk               (reg_clk),
    .rst_n             (reg_rst_n_sync),
    .core_rst_n        (core_rst_n_sync),
    .test_en           (scan_en),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_awaddr        (axi_awaddr),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_bresp         (axi_bresp),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_araddr        (axi_araddr),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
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
    .rst_n             (core_rst_n_sync),
    .reg_rst_n         (reg_rst_n_sync),
    .test_en           (scan_en),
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

  scd_rate_recovery u_rate_recovery (
    .clk         (core_clk),
    .rst_n       (core_rst_n_sync),
    .test_en     (scan_en),
    .llr_valid   (llr_valid),
    .llr_ready   (llr_ready),
    .llr_data    (llr_data),
    .llr_stage   (llr_stage),
    .llr_cand    (llr_cand),
    .llr_last    (llr_last),
    .cw_req      (cw_req),
    .cw_stage    (cw_stage),
    .cw_cand     (cw_cand),
    .cw_buf      (cw_buf),
    .cw_ack      (cw_ack),
    .cw_desc     (cw_desc),
    .rr_done     (rr_done),
    .rr_done_buf (rr_done_buf),
    .rr_len_err  (rr_len_err),
    .cb_full     (cb_full),
    .dec_take    (dec_take),
    .dec_buf     (dec_buf),
    .dec_release (dec_release),
    .dec_busy    (dec_busy),
    .cb_rd_en    (cb_rd_en),
    .cb_rd_addr  (cb_rd_addr),
    .cb_rd_data  (cb_rd_data)
  );

  scd_code_construction u_code_construction (
    .clk         (core_clk),
    .rst_n       (core_rst_n_sync),
    .test_en     (scan_en),
    .cw_ack      (cw_ack),
    .cw_buf      (cw_buf),
    .cw_desc     (cw_desc),
    .cc_ready    (cc_ready),
    .dec_release (dec_release),
    .leaf_buf    (dec_buf),
    .leaf_start  (leaf_start),
    .leaf_next   (leaf_next),
    .leaf_frozen (leaf_frozen),
    .leaf_pos    (leaf_pos),
    .cc_n_log    (cc_n_log),
    .cc_k        (cc_k),
    .cc_a        (cc_a)
  );

  scd_list_decoder #(
    .LIST_SIZE (LIST_SIZE)
  ) u_list_decoder (
    .clk         (core_clk),
    .rst_n       (core_rst_n_sync),
    .test_en     (scan_en),
    .cb_full     (cb_full),
    .cc_ready    (cc_ready),
    .dec_take    (dec_take),
    .dec_buf     (dec_buf),
    .dec_release (dec_release),
    .dec_busy    (dec_busy),
    .cb_rd_en    (cb_rd_en),
    .cb_rd_addr  (cb_rd_addr),
    .cb_rd_data  (cb_rd_data),
    .leaf_start  (leaf_start),
    .leaf_next   (leaf_next),
    .leaf_frozen (leaf_frozen),
    .leaf_pos    (leaf_pos),
    .cc_n_log    (cc_n_log),
    .cc_k        (cc_k),
    .cc_a        (cc_a),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_buf     (res_buf),
    .res_crc_ok  (res_crc_ok),
    .res_metric  (res_metric),
    .res_payload (res_payload)
  );

  // chains are stitched into the netlist after placement
  assign scan_out = '0;

endmodule
