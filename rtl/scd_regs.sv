// The register file is an AXI4-Lite slave on reg_clk over shadow registers, which a commit
// copies into the active set that the core uses. Every handshake output is a register, and
// an accepted address and its data are held for one cycle before the file is read or
// written, so a read and a write in the same cycle return the old value. The counter clear
// and the counter preset leave as toggles that the core edge-detects, the preset with its
// counter index and value held beside it.
module scd_regs
  import scd_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  core_rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  // Clock gates are inferred from the enables, so no gate here takes the test enable.
  input  logic                  test_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  axi_awvalid,
  output logic                  axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  // byte offsets within a word are ignored
  input  logic [11:0]           axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  axi_wvalid,
  output logic                  axi_wready,
  input  logic [31:0]           axi_wdata,
  input  logic [3:0]            axi_wstrb,
  output logic                  axi_bvalid,
  input  logic                  axi_bready,
  output logic [1:0]            axi_bresp,
  input  logic                  axi_arvalid,
  output logic                  axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]           axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                  axi_rvalid,
  input  logic                  axi_rready,
  output logic [31:0]           axi_rdata,
  output logic [1:0]            axi_rresp,
  output scd_cfg_t              cfg,
  output logic                  cfg_enable,
  output logic [NUM_CAND-1:0]   cand_enable,
  output logic [NUM_CAND*5-1:0] cand_subch,
  output logic                  cnt_clear_toggle,
  output logic                  cnt_preset_toggle,
  output logic [1:0]            cnt_preset_index,
  output logic [31:0]           cnt_preset_value,
  input  logic [31:0]           cnt_decoded,
  input  logic [31:0]           cnt_crc_fail,
  input  logic [31:0]           cnt_dropped,
  input  logic [31:0]           cnt_len_err,
  input  logic                  status_busy
);

  localparam logic [31:0] ID_VALUE = 32'h5CD0_0100;

  // word addresses
  localparam logic [9:0] ADDR_ID           = 10'h000;
  localparam logic [9:0] ADDR_CTRL         = 10'h001;
  localparam logic [9:0] ADDR_STATUS       = 10'h002;
  localparam logic [9:0] ADDR_CNT_DECODED  = 10'h004;
  localparam logic [9:0] ADDR_CNT_CRC_FAIL = 10'h005;
  localparam logic [9:0] ADDR_CNT_DROPPED  = 10'h006;
  localparam logic [9:0] ADDR_CNT_LEN_ERR  = 10'h007;
  localparam logic [7:0] GROUP_COUNTERS    = 8'h01;
  localparam logic [9:0] ADDR_POOL_E1      = 10'h008;
  localparam logic [9:0] ADDR_POOL_WIDTHS  = 10'h009;
  localparam logic [9:0] ADDR_POOL_BETA    = 10'h00A;
  localparam logic [9:0] ADDR_POOL_SCI2_RE = 10'h00B;
  localparam logic [9:0] ADDR_POOL_CODING  = 10'h00C;
  localparam logic [4:0] PAGE_RATE         = 5'h01;
  localparam logic [4:0] PAGE_CAND         = 5'h02;

  // byte strobes
  function automatic logic [31:0] merge(logic [31:0] old, logic [31:0] data, logic [3:0] strobe);
    for (int b = 0; b < 4; b++) begin
      merge[8*b +: 8] = strobe[b] ? data[8*b +: 8] : old[8*b +: 8];
    end
  endfunction

  // write channel
  logic        aw_held_q;
  logic [9:0]  aw_word_q;
  logic        w_held_q;
  logic [31:0] w_data_q;
  logic [3:0]  w_strobe_q;

  logic        aw_fire;
  logic        w_fire;
  logic        write;
  logic        aw_held_next;
  logic        w_held_next;
  logic        bvalid_next;

  assign aw_fire      = axi_awvalid && axi_awready;
  assign w_fire       = axi_wvalid && axi_wready;
  assign write        = aw_held_q && w_held_q;
  assign aw_held_next = (aw_held_q || aw_fire) && !write;
  assign w_held_next  = (w_held_q || w_fire) && !write;
  assign bvalid_next  = write || (axi_bvalid && !axi_bready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_held_q   <= 1'b0;
      w_held_q    <= 1'b0;
      axi_awready <= 1'b0;
      axi_wready  <= 1'b0;
      axi_bvalid  <= 1'b0;
    end else begin
      aw_held_q   <= aw_held_next;
      w_held_q    <= w_held_next;
      axi_awready <= !aw_held_next && !bvalid_next;
      axi_wready  <= !w_held_next && !bvalid_next;
      axi_bvalid  <= bvalid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_fire) begin
      aw_word_q <= axi_awaddr[11:2];
    end
    if (w_fire) begin
      w_data_q   <= axi_wdata;
      w_strobe_q <= axi_wstrb;
    end
  end

  assign axi_bresp = 2'b00;

  // write decode
  logic       write_ctrl;
  logic       write_e1;
  logic       write_widths;
  logic       write_beta;
  logic       write_max_re;
  logic       write_coding;
  logic       write_rate;
  logic       write_cand;
  logic [4:0] write_index;
  logic       commit;
  logic       clear;
  logic       preset;

  assign write_index  = aw_word_q[4:0];
  assign write_ctrl   = write && (aw_word_q == ADDR_CTRL);
  assign write_e1     = write && (aw_word_q == ADDR_POOL_E1);
  assign write_widths = write && (aw_word_q == ADDR_POOL_WIDTHS);
  assign write_beta   = write && (aw_word_q == ADDR_POOL_BETA);
  assign write_max_re = write && (aw_word_q == ADDR_POOL_SCI2_RE);
  assign write_coding = write && (aw_word_q == ADDR_POOL_CODING);
  assign write_rate   = write && (aw_word_q[9:5] == PAGE_RATE);
  assign write_cand   = write && (aw_word_q[9:5] == PAGE_CAND);
  assign commit       = write_ctrl && w_strobe_q[0] && w_data_q[1];
  assign clear        = write_ctrl && w_strobe_q[0] && w_data_q[2];
  assign preset       = write && (aw_word_q[9:2] == GROUP_COUNTERS) && (w_strobe_q == 4'b1111);

  // CTRL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_enable <= 1'b0;
    end else if (write_ctrl && w_strobe_q[0]) begin
      cfg_enable <= w_data_q[0];
    end
  end

  // A clear written while the core is in reset is dropped, because that reset
  // clears the counters itself.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cnt_clear_toggle <= 1'b0;
    end else if (clear && core_rst_n) begin
      cnt_clear_toggle <= !cnt_clear_toggle;
    end
  end

  // counter preset, dropped during a core reset like the clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cnt_preset_toggle <= 1'b0;
    end else if (preset && core_rst_n) begin
      cnt_preset_toggle <= !cnt_preset_toggle;
    end
  end

  // The core reads the index and value only on a toggle change, so they need no reset.
  always_ff @(posedge clk) begin
    if (preset && core_rst_n) begin
      cnt_preset_index <= aw_word_q[1:0];
      cnt_preset_value <= w_data_q;
    end
  end

  // shadow pool registers
  logic [E_W-1:0] e1_q;
  logic [3:0]     w_freq_q;
  logic [3:0]     w_time_q;
  logic [2:0]     w_period_q;
  logic [1:0]     w_dmrs_q;
  logic [1:0]     w_addmcs_q;
  logic           w_psfch_q;
  logic [2:0]     w_reserved_q;
  logic           w_conflict_q;
  logic [31:0]    beta8_q;
  logic [15:0]    max_re_q;
  logic           nmax10_q;

  logic [31:0]    widths_word;

  assign widths_word = {3'd0, w_conflict_q, 1'b0, w_reserved_q, 3'd0, w_psfch_q, 2'd0, w_addmcs_q,
                        2'd0, w_dmrs_q, 1'b0, w_period_q, w_time_q, w_freq_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e1_q         <= '0;
      w_freq_q     <= '0;
      w_time_q     <= '0;
      w_period_q   <= '0;
      w_dmrs_q     <= '0;
      w_addmcs_q   <= '0;
      w_psfch_q    <= '0;
      w_reserved_q <= '0;
      w_conflict_q <= '0;
      beta8_q      <= '0;
      max_re_q     <= '0;
      nmax10_q     <= 1'b0;
    end else begin
      if (write_e1) begin
        e1_q <= E_W'(merge(32'(e1_q), w_data_q, w_strobe_q));
      end
      if (write_widths && w_strobe_q[0]) begin
        w_freq_q <= w_data_q[3:0];
        w_time_q <= w_data_q[7:4];
      end
      if (write_widths && w_strobe_q[1]) begin
        w_period_q <= w_data_q[10:8];
        w_dmrs_q   <= w_data_q[13:12];
      end
      if (write_widths && w_strobe_q[2]) begin
        w_addmcs_q <= w_data_q[17:16];
        w_psfch_q  <= w_data_q[20];
      end
      if (write_widths && w_strobe_q[3]) begin
        w_reserved_q <= w_data_q[26:24];
        w_conflict_q <= w_data_q[28];
      end
      if (write_beta) begin
        beta8_q <= merge(beta8_q, w_data_q, w_strobe_q);
      end
      if (write_max_re) begin
        max_re_q <= 16'(merge(32'(max_re_q), w_data_q, w_strobe_q));
      end
      if (write_coding && w_strobe_q[0]) begin
        nmax10_q <= w_data_q[0];
      end
    end
  end

  // shadow RATE table, one 10-bit entry a word
  logic [9:0]  rate_q [32];
  logic [9:0]  rate_word;

  assign rate_word = 10'(merge(32'(rate_q[write_index]), w_data_q, w_strobe_q));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int m = 0; m < 32; m++) begin
        rate_q[m] <= '0;
      end
    end else if (write_rate) begin
      rate_q[write_index] <= rate_word;
    end
  end

  // shadow set as the core sees it after a commit
  scd_cfg_t shadow;

  always_comb begin
    shadow.e1          = e1_q;
    shadow.w_freq      = w_freq_q;
    shadow.w_time      = w_time_q;
    shadow.w_period    = w_period_q;
    shadow.w_dmrs      = w_dmrs_q;
    shadow.w_addmcs    = w_addmcs_q;
    shadow.w_psfch     = w_psfch_q;
    shadow.w_reserved  = w_reserved_q;
    shadow.w_conflict  = w_conflict_q;
    shadow.beta8       = beta8_q;
    shadow.sci2_max_re = max_re_q;
    shadow.sci2_nmax10 = nmax10_q;
    for (int m = 0; m < 32; m++) begin
      shadow.rate1024[10*m +: 10] = rate_q[m];
    end
  end

  // shadow candidate list
  logic [NUM_CAND-1:0] cand_enable_q;
  logic [4:0]          cand_subch_q [NUM_CAND];

  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CAND; c++) begin
      if (!rst_n) begin
        cand_enable_q[c] <= 1'b0;
        cand_subch_q[c]  <= '0;
      end else if (write_cand && (write_index == 5'(c))) begin
        if (w_strobe_q[0]) begin
          cand_enable_q[c] <= w_data_q[0];
        end
        if (w_strobe_q[1]) begin
          cand_subch_q[c] <= w_data_q[12:8];
        end
      end
    end
  end

  // active set, loaded by commit
  logic [NUM_CAND*5-1:0] cand_subch_flat;

  always_comb begin
    for (int c = 0; c < NUM_CAND; c++) begin
      cand_subch_flat[5*c +: 5] = cand_subch_q[c];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg         <= '0;
      cand_enable <= '0;
      cand_subch  <= '0;
    end else if (commit) begin
      cfg         <= shadow;
      cand_enable <= cand_enable_q;
      cand_subch  <= cand_subch_flat;
    end
  end

  // read channel
  logic       read_pending_q;
  logic [9:0] ar_word_q;

  logic       ar_fire;
  logic       rvalid_next;

  assign ar_fire     = axi_arvalid && axi_arready;
  assign rvalid_next = read_pending_q || (axi_rvalid && !axi_rready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending_q <= 1'b0;
      axi_arready    <= 1'b0;
      axi_rvalid     <= 1'b0;
    end else begin
      read_pending_q <= ar_fire;
      axi_arready    <= !ar_fire && !rvalid_next;
      axi_rvalid     <= rvalid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (ar_fire) begin
      ar_word_q <= axi_araddr[11:2];
    end
  end

  // read mux
  logic [31:0] read_value;
  logic [4:0]  read_index;

  assign read_index = ar_word_q[4:0];

  always_comb begin
    read_value = '0;
    case (ar_word_q)
      ADDR_ID:           read_value = ID_VALUE;
      ADDR_CTRL:         read_value = {31'd0, cfg_enable};
      ADDR_STATUS:       read_value = {31'd0, status_busy};
      ADDR_CNT_DECODED:  read_value = cnt_decoded;
      ADDR_CNT_CRC_FAIL: read_value = cnt_crc_fail;
      ADDR_CNT_DROPPED:  read_value = cnt_dropped;
      ADDR_CNT_LEN_ERR:  read_value = cnt_len_err;
      ADDR_POOL_E1:      read_value = 32'(e1_q);
      ADDR_POOL_WIDTHS:  read_value = widths_word;
      ADDR_POOL_BETA:    read_value = beta8_q;
      ADDR_POOL_SCI2_RE: read_value = 32'(max_re_q);
      ADDR_POOL_CODING:  read_value = {31'd0, nmax10_q};
      default: begin
        if (ar_word_q[9:5] == PAGE_RATE) begin
          read_value = 32'(rate_q[read_index]);
        end else if (ar_word_q[9:5] == PAGE_CAND) begin
          for (int c = 0; c < NUM_CAND; c++) begin
            if (read_index == 5'(c)) begin
              read_value = {19'd0, cand_subch_q[c], 7'd0, cand_enable_q[c]};
            end
          end
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (read_pending_q) begin
      axi_rdata <= read_value;
    end
  end

  assign axi_rresp = 2'b00;

endmodule
