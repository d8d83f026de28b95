// ============================================================================
// apb_regs.sv  APB register file, commit handshake and configuration sets
// ============================================================================

module apb_regs (
  input  logic                          pclk_root,
  input  logic                          prst_n,
  input  logic [11:0]                   apb_paddr,
  input  logic                          apb_psel,
  input  logic                          apb_penable,
  input  logic                          apb_pwrite,
  input  logic [31:0]                   apb_pwdata,
  output logic [31:0]                   apb_prdata,
  output logic                          apb_pready,
  output logic                          apb_pslverr,
  input  logic                          clk_acc,
  input  logic                          rst_core_n,
  input  logic                          rst_acc_n,
  input  logic                          scan_en,
  input  logic                          synced,
  input  logic [1:0]                    take,
  input  logic                          capture_hold,
  output logic                          capture,
  output logic [1:0]                    direct,
  output logic [1:0]                    direct_q,
  output logic                          cfg_valid,
  output logic [1:0]                    staged_pending,
  output logic [1:0][3:0]               staged_rmax_log2,
  output logic [1:0]                    act_enable,
  output logic [1:0][3:0]               act_rmax_log2,
  output logic [1:0][5:0]               act_size0,
  output logic [1:0][5:0]               act_size1,
  output logic [1:0][19:0]              act_hop,
  output logic [1:0][63:0]              act_rnti,
  output logic [1:0][3:0]               act_rnti_en,
  output logic [1:0][63:0]              act_thr,
  output logic [1:0][239:0]             act_cand
);

  // ==========================================================================
  // pclk side
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Status synchronizers
  // --------------------------------------------------------------------------

  logic core_ready;
  logic synced_status;
  logic cfg_valid_status;
  logic ack_seen;
  logic ack_q;

  // The core reset clears core_ready at once and is released through two
  // pclk flops, so no access completes on a later edge of a reset of any width.
  logic core_clear_n;

  assign core_clear_n = prst_n & rst_core_n;

  sync2 u_core_sync (
    .clk   (pclk_root),
    .rst_n (core_clear_n),
    .d     (1'b1),
    .q     (core_ready)
  );

  sync2 u_synced_sync (
    .clk   (pclk_root),
    .rst_n (prst_n),
    .d     (synced),
    .q     (synced_status)
  );

  sync2 u_valid_sync (
    .clk   (pclk_root),
    .rst_n (prst_n),
    .d     (cfg_valid),
    .q     (cfg_valid_status)
  );

  sync2 u_ack_sync (
    .clk   (pclk_root),
    .rst_n (prst_n),
    .d     (ack_q),
    .q     (ack_seen)
  );

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------

  logic [9:0] word;
  logic       hit_ctrl;
  logic       hit_status;
  logic       hit_hop;
  logic       hit_ss;
  logic       hit_rnti;
  logic       hit_thr;
  logic       hit_cand;
  logic       mapped;
  logic       index_ss;
  logic [1:0] index_reg;
  logic       cand_ss;
  logic [1:0] cand_level;
  logic [2:0] cand_entry;
  logic [5:0] cand_index;

  assign word       = apb_paddr[11:2];
  assign hit_ctrl   = (word == 10'h000);
  assign hit_status = (word == 10'h001);
  assign hit_hop    = (word == 10'h002);
  assign hit_ss     = (word[9:1] == 9'h002);
  assign hit_rnti   = (word[9:2] == 8'h02);
  assign hit_thr    = (word[9:2] == 8'h03);
  assign hit_cand   = (word[9:6] == 4'h1) && (word[2:0] < 3'd6);
  assign mapped     = hit_ctrl | hit_status | hit_hop | hit_ss | hit_rnti | hit_thr | hit_cand;

  assign index_ss   = word[0];
  assign index_reg  = word[1:0];
  assign cand_ss    = word[5];
  assign cand_level = word[4:3];
  assign cand_entry = word[2:0];
  assign cand_index = 6'(cand_ss) * 6'd24 + 6'(cand_level) * 6'd6 + 6'(cand_entry);

  // --------------------------------------------------------------------------
  // Pending registers
  // --------------------------------------------------------------------------

  logic [3:0][4:0]            pend_hop;
  logic [1:0][3:0]            pend_rmax_log2;
  logic [1:0][5:0]            pend_size0;
  logic [1:0][5:0]            pend_size1;
  logic [1:0]                 pend_enable;
  logic [3:0][15:0]           pend_rnti;
  logic [3:0]                 pend_rnti_en;
  logic [3:0][15:0]           pend_thr;
  logic [47:0][9:0]          pend_cand;

  // --------------------------------------------------------------------------
  // Write checks
  // --------------------------------------------------------------------------

  logic       hop_bad;
  logic [5:0] size0_field;
  logic [5:0] size1_field;
  logic       ss_bad;
  logic [2:0] agg_field;
  logic [4:0] start_field;
  logic [4:0] cand_length;
  logic [5:0] cand_end;
  logic [3:0] level_rmax_log2;
  logic       level_exists;
  logic       cand_bad;
  logic       write_bad;
  logic       access_error;

  always_comb begin
    hop_bad = 1'b0;
    for (int h = 0; h < 4; h++) begin
      if (apb_pwdata[5*h +: 5] > 5'd23) begin
        hop_bad = 1'b1;
      end
    end
  end

  assign size0_field = apb_pwdata[13:8];
  assign size1_field = apb_pwdata[21:16];
  assign ss_bad      = (apb_pwdata[3:0] > 4'd11)
                     | (size0_field == 6'd0) | (size0_field > 6'd32)
                     | (size1_field == 6'd0) | (size1_field > 6'd32);

  // Aggregation code to L
  assign agg_field   = apb_pwdata[3:1];
  assign start_field = apb_pwdata[8:4];

  always_comb begin
    case (agg_field)
      3'd0:    cand_length = 5'd1;
      3'd1:    cand_length = 5'd2;
      3'd2:    cand_length = 5'd4;
      3'd3:    cand_length = 5'd8;
      3'd4:    cand_length = 5'd16;
      default: cand_length = 5'd24;
    endcase
  end

  assign cand_end = {1'b0, start_field} + {1'b0, cand_length};

  // Level v exists when v <= RMAX_LOG2 of the pending set
  assign level_rmax_log2 = pend_rmax_log2[cand_ss];
  assign level_exists    = ({2'b00, cand_level} <= level_rmax_log2);

  assign cand_bad  = (agg_field > 3'd5) | (cand_end > 6'd24) | !level_exists;
  assign write_bad = (hit_hop & hop_bad) | (hit_ss & ss_bad) | (hit_cand & cand_bad);

  assign access_error = !mapped | (apb_pwrite & write_bad);

  // --------------------------------------------------------------------------
  // Access control
  // --------------------------------------------------------------------------

  logic       pready_q;
  logic       pslverr_q;
  logic [31:0] prdata_q;
  logic       clear_wait_q;
  logic [1:0] settle_q;
  logic       pending_clear;
  logic       req_q;
  logic       drop_q;
  logic       access_open;
  logic       commit_write;
  logic       commit_start;
  logic       go;
  logic       write_strobe;

  // Clear only once the acknowledge has been sampled low after reset, so
  // that a capture started before presetn still sees the held data.
  assign pending_clear = clear_wait_q & settle_q[1] & !ack_seen;

  assign access_open  = apb_psel & !pready_q & !clear_wait_q & core_ready;
  assign commit_write = apb_pwrite & hit_ctrl & apb_pwdata[0];
  assign commit_start = access_open & commit_write & !req_q & !drop_q & !ack_seen;
  assign go           = access_open & (!commit_write | (drop_q & !ack_seen));

  // Writes take effect on the edge that completes the transfer
  assign write_strobe = apb_psel & apb_penable & pready_q & apb_pwrite & !access_error;

  always_ff @(posedge pclk_root or negedge prst_n) begin
    if (!prst_n) begin
      clear_wait_q <= 1'b1;
      settle_q     <= 2'b00;
    end else begin
      settle_q <= {settle_q[0], 1'b1};
      if (pending_clear) begin
        clear_wait_q <= 1'b0;
      end
    end
  end

  // Four-phase request
  always_ff @(posedge pclk_root or negedge prst_n) begin
    if (!prst_n) begin
      req_q  <= 1'b0;
      drop_q <= 1'b0;
    end else begin
      if (commit_start) begin
        req_q <= 1'b1;
      end else if (ack_seen) begin
        req_q <= 1'b0;
      end
      if (req_q & ack_seen) begin
        drop_q <= 1'b1;
      end else if (go) begin
        drop_q <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic [31:0] status_word;
  logic [31:0] hop_word;
  logic [31:0] ss_word;
  logic [31:0] rnti_word;
  logic [31:0] thr_word;
  logic [31:0] cand_word;
  logic [31:0] read_data;

  assign status_word = {29'd0, synced_status, cfg_valid_status, !core_ready};
  assign hop_word    = {12'd0, pend_hop};
  assign ss_word     = {pend_enable[index_ss], 9'd0, pend_size1[index_ss], 2'd0, pend_size0[index_ss], 4'd0, pend_rmax_log2[index_ss]};
  assign rnti_word   = {15'd0, pend_rnti_en[index_reg], pend_rnti[index_reg]};
  assign thr_word    = {16'd0, pend_thr[index_reg]};
  assign cand_word   = {22'd0, pend_cand[cand_index]};

  assign read_data = ({32{hit_status}} & status_word)
                   | ({32{hit_hop}}    & hop_word)
                   | ({32{hit_ss}}     & ss_word)
                   | ({32{hit_rnti}}   & rnti_word)
                   | ({32{hit_thr}}    & thr_word)
                   | ({32{hit_cand}}   & cand_word);

  // --------------------------------------------------------------------------
  // Response registers
  // --------------------------------------------------------------------------

  always_ff @(posedge pclk_root or negedge prst_n) begin
    if (!prst_n) begin
      pready_q  <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q  <= 32'd0;
    end else begin
      pready_q <= go;
      if (go) begin
        pslverr_q <= access_error;
      end
      if (go & !apb_pwrite) begin
        prdata_q <= read_data;
      end
    end
  end

  assign apb_pready  = pready_q;
  assign apb_pslverr = pslverr_q;
  assign apb_prdata  = prdata_q;

  // --------------------------------------------------------------------------
  // Pending register writes
  // --------------------------------------------------------------------------

  // The clear after presetn goes through the write path, so every write
  // group has a single enable and one clock gate.
  logic [31:0]            write_value;
  logic [5:0]             size0_value;
  logic [5:0]             size1_value;
  logic                   load_hop;
  logic [1:0]             load_ss;
  logic [3:0]             load_rnti;
  logic [3:0]             load_thr;
  logic [47:0]            load_cand;

  assign write_value = pending_clear ? 32'd0 : apb_pwdata;
  assign size0_value = pending_clear ? 6'd1 : size0_field;
  assign size1_value = pending_clear ? 6'd1 : size1_field;

  always_comb begin
    load_hop = pending_clear | (write_strobe & hit_hop);
    for (int s = 0; s < 2; s++) begin
      load_ss[s] = pending_clear | (write_strobe & hit_ss & (index_ss == 1'(s)));
    end
    for (int j = 0; j < 4; j++) begin
      load_rnti[j] = pending_clear | (write_strobe & hit_rnti & (index_reg == 2'(j)));
      load_thr[j]  = pending_clear | (write_strobe & hit_thr & (index_reg == 2'(j)));
    end
    for (int s = 0; s < 2; s++) begin
      for (int v = 0; v < 4; v++) begin
        for (int e = 0; e < 6; e++) begin
          load_cand[s * 24 + v * 6 + e] = pending_clear | (write_strobe & hit_cand & (cand_ss == 1'(s)) & (cand_level == 2'(v)) & (cand_entry == 3'(e)));
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pending register gates
  // --------------------------------------------------------------------------

  logic              hop_clk;
  logic [1:0]        ss_clk;
  logic [3:0]        rnti_clk;
  logic [3:0]        thr_clk;
  logic [47:0]       cand_clk;

  clock_gate u_hop_gate (
    .clk         (pclk_root),
    .enable      (load_hop),
    .test_enable (scan_en),
    .gated_clk   (hop_clk)
  );

  for (genvar s = 0; s < 2; s++) begin : g_ss
    clock_gate u_gate (
      .clk         (pclk_root),
      .enable      (load_ss[s]),
      .test_enable (scan_en),
      .gated_clk   (ss_clk[s])
    );
  end

  for (genvar j = 0; j < 4; j++) begin : g_word
    clock_gate u_rnti_gate (
      .clk         (pclk_root),
      .enable      (load_rnti[j]),
      .test_enable (scan_en),
      .gated_clk   (rnti_clk[j])
    );

    clock_gate u_thr_gate (
      .clk         (pclk_root),
      .enable      (load_thr[j]),
      .test_enable (scan_en),
      .gated_clk   (thr_clk[j])
    );
  end

  for (genvar entry = 0; entry < 48; entry++) begin : g_cand
    clock_gate u_gate (
      .clk         (pclk_root),
      .enable      (load_cand[entry]),
      .test_enable (scan_en),
      .gated_clk   (cand_clk[entry])
    );
  end

  // --------------------------------------------------------------------------
  // Pending register loads
  // --------------------------------------------------------------------------

  // No asynchronous reset: these registers are the held data of the commit
  always_ff @(posedge hop_clk) begin
    pend_hop <= write_value[19:0];
  end

  for (genvar s = 0; s < 2; s++) begin : g_ss_reg
    always_ff @(posedge ss_clk[s]) begin
      pend_rmax_log2[s] <= write_value[3:0];
      pend_size0[s]     <= size0_value;
      pend_size1[s]     <= size1_value;
      pend_enable[s]    <= write_value[31];
    end
  end

  for (genvar j = 0; j < 4; j++) begin : g_word_reg
    always_ff @(posedge rnti_clk[j]) begin
      pend_rnti[j]    <= write_value[15:0];
      pend_rnti_en[j] <= write_value[16];
    end

    always_ff @(posedge thr_clk[j]) begin
      pend_thr[j] <= write_value[15:0];
    end
  end

  for (genvar entry = 0; entry < 48; entry++) begin : g_cand_reg
    always_ff @(posedge cand_clk[entry]) begin
      pend_cand[entry] <= write_value[9:0];
    end
  end

  // ==========================================================================
  // clk_acc side
  // ==========================================================================

  logic       req_seen;
  logic [1:0] load;

  sync2 u_req_sync (
    .clk   (clk_acc),
    .rst_n (rst_acc_n),
    .d     (req_q),
    .q     (req_seen)
  );

  // The acknowledge follows the capture, which waits while a take point beat
  // that the soft-symbol port has taken is still buffered and not yet taken
  assign capture = req_seen & !ack_q & !capture_hold;

  always_ff @(posedge clk_acc or negedge rst_acc_n) begin
    if (!rst_acc_n) begin
      ack_q <= 1'b0;
    end else begin
      ack_q <= req_seen & (ack_q | !capture_hold);
    end
  end

  // --------------------------------------------------------------------------
  // Staged set
  // --------------------------------------------------------------------------

  logic [3:0][4:0]            stage_hop;
  logic [1:0][3:0]            stage_rmax_log2;
  logic [1:0][5:0]            stage_size0;
  logic [1:0][5:0]            stage_size1;
  logic [1:0]                 stage_enable;
  logic [3:0][15:0]           stage_rnti;
  logic [3:0]                 stage_rnti_en;
  logic [3:0][15:0]           stage_thr;
  logic [1:0][3:0][5:0][9:0]  stage_cand;
  logic                       stage_clk;

  clock_gate u_stage_gate (
    .clk         (clk_acc),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk or negedge rst_acc_n) begin
    if (!rst_acc_n) begin
      stage_hop       <= '0;
      stage_rmax_log2 <= '0;
      stage_size0     <= {6'd1, 6'd1};
      stage_size1     <= {6'd1, 6'd1};
      stage_enable    <= '0;
      stage_rnti      <= '0;
      stage_rnti_en   <= '0;
      stage_thr       <= '0;
      stage_cand      <= '0;
    end else begin
      stage_hop       <= pend_hop;
      stage_rmax_log2 <= pend_rmax_log2;
      stage_size0     <= pend_size0;
      stage_size1     <= pend_size1;
      stage_enable    <= pend_enable;
      stage_rnti      <= pend_rnti;
      stage_rnti_en   <= pend_rnti_en;
      stage_thr       <= pend_thr;
      stage_cand      <= pend_cand;
    end
  end

  assign staged_rmax_log2 = stage_rmax_log2;

  // --------------------------------------------------------------------------
  // Take control
  // --------------------------------------------------------------------------

  // A search space without a valid active set takes the copy one cycle after
  // the capture, from the staged set, so every active register has one source.
  assign direct = {2{capture & !cfg_valid}} | ({2{capture}} & ~act_enable);
  assign load   = take | direct_q;

  always_ff @(posedge clk_acc or negedge rst_acc_n) begin
    if (!rst_acc_n) begin
      direct_q       <= 2'b00;
      staged_pending <= 2'b00;
      cfg_valid      <= 1'b0;
    end else begin
      direct_q <= direct;
      if (|direct_q) begin
        cfg_valid <= 1'b1;
      end
      for (int s = 0; s < 2; s++) begin
        if (capture) begin
          staged_pending[s] <= !direct[s];
        end else if (take[s]) begin
          staged_pending[s] <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Active sets
  // --------------------------------------------------------------------------

  logic [1:0] act_clk;

  for (genvar s = 0; s < 2; s++) begin : g_act
    clock_gate u_gate (
      .clk         (clk_acc),
      .enable      (load[s]),
      .test_enable (scan_en),
      .gated_clk   (act_clk[s])
    );

    always_ff @(posedge act_clk[s] or negedge rst_acc_n) begin
      if (!rst_acc_n) begin
        act_enable[s]    <= 1'b0;
        act_rmax_log2[s] <= '0;
        act_size0[s]     <= 6'd1;
        act_size1[s]     <= 6'd1;
        act_hop[s]       <= '0;
        act_rnti[s]      <= '0;
        act_rnti_en[s]   <= '0;
        act_thr[s]       <= '0;
        act_cand[s]      <= '0;
      end else begin
        act_enable[s]    <= stage_enable[s];
        act_rmax_log2[s] <= stage_rmax_log2[s];
        act_size0[s]     <= stage_size0[s];
        act_size1[s]     <= stage_size1[s];
        act_hop[s]       <= stage_hop;
        act_rnti[s]      <= stage_rnti;
        act_rnti_en[s]   <= stage_rnti_en;
        act_thr[s]       <= stage_thr;
        act_cand[s]      <= stage_cand[s];
      end
    end
  end

endmodule
