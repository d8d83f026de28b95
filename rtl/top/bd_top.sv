// ============================================================================
// bd_top.sv  Mahonia-BD top level
// ============================================================================

module bd_top (
  input  logic        clk_vit,
  input  logic        rst_n,
  input  logic        div_sync,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        tclk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out,

  input  logic        s_llr_tvalid,
  output logic        s_llr_tready,
  input  logic [47:0] s_llr_tdata,
  input  logic        s_llr_tlast,

  output logic        m_dci_tvalid,
  input  logic        m_dci_tready,
  output logic [63:0] m_dci_tdata,
  output logic        m_dci_tlast,

  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic clk_vit_root;
  logic pclk_root;
  logic clk_acc;
  logic clk_fe;
  logic rst_core_n;
  logic rst_acc_n;
  logic rst_fe_n;
  logic prst_n;
  logic acc_phase;
  logic synced;

  clk_rst u_clk_rst (
    .clk_vit      (clk_vit),
    .tclk         (tclk),
    .pclk         (pclk),
    .rst_n        (rst_n),
    .presetn      (presetn),
    .div_sync     (div_sync),
    .test_mode    (test_mode),
    .clk_vit_root (clk_vit_root),
    .pclk_root    (pclk_root),
    .clk_acc      (clk_acc),
    .clk_fe       (clk_fe),
    .rst_core_n   (rst_core_n),
    .rst_acc_n    (rst_acc_n),
    .rst_fe_n     (rst_fe_n),
    .prst_n       (prst_n),
    .acc_phase    (acc_phase),
    .synced       (synced)
  );

  // The top's own chains are stitched by the flow
  assign scan_out[3:0] = 4'h0;

  // ==========================================================================
  // Configuration
  // ==========================================================================

  logic                  cfg_valid;
  logic [1:0]            take;
  logic [1:0]            staged_pending;
  logic                  capture_hold;
  logic                  capture;
  logic [1:0]            direct;
  logic [1:0]            direct_q;
  logic [1:0][3:0]       staged_rmax_log2;
  logic [1:0]            act_enable;
  logic [1:0][3:0]       act_rmax_log2;
  logic [1:0][5:0]       act_size0;
  logic [1:0][5:0]       act_size1;
  logic [1:0][19:0]      act_hop;
  logic [1:0][63:0]      act_rnti;
  logic [1:0][3:0]       act_rnti_en;
  logic [1:0][63:0]      act_thr;
  logic [1:0][239:0]     act_cand;

  apb_regs u_apb (
    .pclk_root        (pclk_root),
    .prst_n           (prst_n),
    .apb_paddr        (apb_paddr),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .clk_acc          (clk_acc),
    .rst_core_n       (rst_core_n),
    .rst_acc_n        (rst_acc_n),
    .scan_en          (scan_en),
    .synced           (synced),
    .take             (take),
    .capture_hold     (capture_hold),
    .capture          (capture),
    .direct           (direct),
    .direct_q         (direct_q),
    .cfg_valid        (cfg_valid),
    .staged_pending   (staged_pending),
    .staged_rmax_log2 (staged_rmax_log2),
    .act_enable       (act_enable),
    .act_rmax_log2    (act_rmax_log2),
    .act_size0        (act_size0),
    .act_size1        (act_size1),
    .act_hop          (act_hop),
    .act_rnti         (act_rnti),
    .act_rnti_en      (act_rnti_en),
    .act_thr          (act_thr),
    .act_cand         (act_cand)
  );

  // Both streams open once div_sync has been seen and a set committed
  logic ports_open;

  always_ff @(posedge clk_acc or negedge rst_acc_n) begin
    if (!rst_acc_n) begin
      ports_open <= 1'b0;
    end else begin
      ports_open <= synced & cfg_valid;
    end
  end

  // ==========================================================================
  // Ingress
  // ==========================================================================

  logic [7:0][5:0]   queued;
  logic [7:0]        load_want;
  logic [7:0]        load_claim;
  logic [1:0]        space_busy;
  logic              table_full;
  logic              frame_end;
  logic              frame_space;
  logic [10:0]       frame_tag;
  logic [3:0]        frame_levels;
  logic [7:0]        bank_idle;
  logic [7:0]        bank_loading;
  logic [7:0]        beat_valid;
  logic [7:0]        beat_first;
  logic [8:0]        beat_word;
  logic [35:0]       beat_llr;
  logic [8:0]        merge_word;
  logic [35:0]       merge_llr;

  llr_ingress u_ingress (
    .clk_fe           (clk_fe),
    .clk_acc          (clk_acc),
    .rst_fe_n         (rst_fe_n),
    .rst_acc_n        (rst_acc_n),
    .scan_en          (scan_en),
    .ports_open       (ports_open),
    .s_llr_tvalid     (s_llr_tvalid),
    .s_llr_tready     (s_llr_tready),
    .s_llr_tdata      (s_llr_tdata),
    .s_llr_tlast      (s_llr_tlast),
    .staged_pending   (staged_pending),
    .staged_rmax_log2 (staged_rmax_log2),
    .act_enable       (act_enable),
    .act_rmax_log2    (act_rmax_log2),
    .act_hop          (act_hop),
    .act_cand         (act_cand),
    .take             (take),
    .capture_hold     (capture_hold),
    .capture          (capture),
    .direct           (direct),
    .direct_q         (direct_q),
    .queued           (queued),
    .load_want        (load_want),
    .load_claim       (load_claim),
    .space_busy       (space_busy),
    .table_full       (table_full),
    .frame_end        (frame_end),
    .frame_space      (frame_space),
    .frame_tag        (frame_tag),
    .frame_levels     (frame_levels),
    .bank_loading     (bank_loading),
    .beat_valid       (beat_valid),
    .beat_first       (beat_first),
    .beat_word        (beat_word),
    .beat_llr         (beat_llr),
    .merge_word       (merge_word),
    .merge_llr        (merge_llr)
  );

  // ==========================================================================
  // Banks
  // ==========================================================================

  logic [7:0]        load_start;
  logic [8:0]        load_first;
  logic [8:0]        load_last;
  logic [1:0]        load_lane;
  logic [3:0]        lane_abort;
  logic [7:0][59:0]  bank_data;
  logic [7:0]        bank_valid;
  logic [7:0][1:0]   bank_lane;

  bank_slice u_bank0 (
    .clk_acc    (clk_acc),
    .rst_n      (rst_acc_n),
    .beat_valid (beat_valid[0]),
    .beat_first (beat_first[0]),
    .beat_word  (beat_word),
    .beat_llr   (beat_llr),
    .merge_word (merge_word),
    .merge_llr  (merge_llr),
    .idle       (bank_idle[0]),
    .load_start (load_start[0]),
    .load_first (load_first),
    .load_last  (load_last),
    .load_lane  (load_lane),
    .lane_abort (lane_abort),
    .loading    (bank_loading[0]),
    .bus_data   (bank_data[0]),
    .bus_valid  (bank_valid[0]),
    .bus_lane   (bank_lane[0])
  );

  bank_slice u_bank1 (
    .clk_acc    (clk_acc),
    .rst_n      (rst_acc_n),
    .beat_valid (beat_valid[1]),
    .beat_first (beat_first[1]),
    .beat_word  (beat_word),
    .beat_llr   (beat_llr),
    .merge_word (merge_word),
    .merge_llr  (merge_llr),
    .idle       (bank_idle[1]),
    .load_start (load_start[1]),
    .load_first (load_first),
    .load_last  (load_last),
    .load_lane  (load_lane),
    .lane_abort (lane_abort),
    .loading    (bank_loading[1]),
    .bus_data   (bank_data[1]),
    .bus_valid  (bank_valid[1]),
    .bus_lane   (bank_lane[1])
  );

  bank_slice u_bank2 (
    .clk_acc    (clk_acc),
    .rst_n      (rst_acc_n),
    .beat_valid (beat_valid[2]),
    .beat_first (beat_first[2]),
    .beat_word  (beat_word),
    .beat_llr   (beat_llr),
    .merge_word (merge_word),
    .merge_llr  (merge_llr),
    .idle       (bank_idle[2]),
    .load_start (load_start[2]),
    .load_first (load_first),
    .load_last  (load_last),
    .load_lane  (load_lane),
    .lane_abort (lane_abort),
    .loading    (bank_loading[2]),
    .bus_data   (bank_data[2]),
    .bus_valid  (bank_valid[2]),
    .bus_lane   (bank_lane[2])
  );

  bank_slice u_bank3 (
    .clk_acc    (clk_acc),
    .rst_n      (rst_acc_n),
    .beat_valid (beat_valid[3]),
    .beat_first (beat_first[3]),
    .beat_word  (beat_word),
    .beat_llr   (beat_llr),
    .merge_word (merge_word),
    .merge_llr  (merge_llr),
    .idle       (bank_idle[3]),
    .load_start (load_start[3]),
    .load_first (load_first),
    .load_last  (load_last),
    .load_lane  (load_lane),
    .lane_abort (lane_abort),
    .loading    (bank_loading[3]),
    .bus_data   (bank_data[3]),
    .bus_valid  (bank_valid[3]),
    .bus_lane   (bank_lane[3])
  );

  bank_slice u_bank4 (
    .clk_acc    (clk_acc),
    .rst_n      (rst_acc_n),
    .beat_valid (beat_valid[4]),
    .beat_first (beat_first[4]),
    .beat_word  (beat_word),
    .beat_llr   (beat_llr),
    .merge_word (merge_word),
    .merge_llr  (merge_llr),
    .idle       (bank_idle[4]),
    .load_start (load_start[4]),
    .load_first (load_first),
    .load_last  (load_last),
    .load_lane  (load_lane),
    .lane_abort (lane_abort),
    .loading    (bank_loading[4]),
    .bus_data   (bank_data[4]),
    .bus_valid  (bank_valid[4]),
    .bus_lane   (bank_lane[4])
  );

  bank_slice u_bank5 (
    .clk_acc    (clk_acc),
    .rst_n      (rst_acc_n),
    .beat_valid (beat_valid[5]),
    .beat_first (beat_first[5]),
    .beat_word  (beat_word),
    .beat_llr   (beat_llr),
    .merge_word (merge_word),
    .merge_llr  (merge_llr),
    .idle       (bank_idle[5]),
    .load_start (load_start[5]),
    .load_first (load_first),
    .load_last  (load_last),
    .load_lane  (load_lane),
    .lane_abort (lane_abort),
    .loading    (bank_loading[5]),
    .bus_data   (bank_data[5]),
    .bus_valid  (bank_valid[5]),
    .bus_lane   (bank_lane[5])
  );

  bank_slice u_bank6 (
    .clk_acc    (clk_acc),
    .rst_n      (rst_acc_n),
    .beat_valid (beat_valid[6]),
    .beat_first (beat_first[6]),
    .beat_word  (beat_word),
    .beat_llr   (beat_llr),
    .merge_word (merge_word),
    .merge_llr  (merge_llr),
    .idle       (bank_idle[6]),
    .load_start (load_start[6]),
    .load_first (load_first),
    .load_last  (load_last),
    .load_lane  (load_lane),
    .lane_abort (lane_abort),
    .loading    (bank_loading[6]),
    .bus_data   (bank_data[6]),
    .bus_valid  (bank_valid[6]),
    .bus_lane   (bank_lane[6])
  );

  bank_slice u_bank7 (
    .clk_acc    (clk_acc),
    .rst_n      (rst_acc_n),
    .beat_valid (beat_valid[7]),
    .beat_first (beat_first[7]),
    .beat_word  (beat_word),
    .beat_llr   (beat_llr),
    .merge_word (merge_word),
    .merge_llr  (merge_llr),
    .idle       (bank_idle[7]),
    .load_start (load_start[7]),
    .load_first (load_first),
    .load_last  (load_last),
    .load_lane  (load_lane),
    .lane_abort (lane_abort),
    .loading    (bank_loading[7]),
    .bus_data   (bank_data[7]),
    .bus_valid  (bank_valid[7]),
    .bus_lane   (bank_lane[7])
  );

  // ==========================================================================
  // Scheduler and records
  // ==========================================================================

  logic              control_valid;
  logic [1:0]        control_lane;
  logic [1:0]        control_kind;
  logic [63:0]       control_data;
  logic [3:0]        res_valid;
  logic [3:0][35:0]  res_data;
  logic [3:0]        lane_idle;
  logic [4:0]        free_count;
  logic              wr_valid;
  logic [63:0]       wr_data;
  logic              wr_last;

  sched u_sched (
    .clk_acc       (clk_acc),
    .rst_n         (rst_acc_n),
    .scan_en       (scan_en),
    .frame_end     (frame_end),
    .frame_space   (frame_space),
    .frame_tag     (frame_tag),
    .frame_levels  (frame_levels),
    .table_full    (table_full),
    .space_busy    (space_busy),
    .queued        (queued),
    .load_want     (load_want),
    .load_claim    (load_claim),
    .act_rmax_log2 (act_rmax_log2),
    .act_size0     (act_size0),
    .act_size1     (act_size1),
    .act_rnti      (act_rnti),
    .act_rnti_en   (act_rnti_en),
    .act_thr       (act_thr),
    .act_cand      (act_cand),
    .bank_idle     (bank_idle),
    .bank_loading  (bank_loading),
    .load_start    (load_start),
    .load_first    (load_first),
    .load_last     (load_last),
    .load_lane     (load_lane),
    .lane_abort    (lane_abort),
    .control_valid (control_valid),
    .control_lane  (control_lane),
    .control_kind  (control_kind),
    .control_data  (control_data),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .lane_idle     (lane_idle),
    .free_count    (free_count),
    .wr_valid      (wr_valid),
    .wr_data       (wr_data),
    .wr_last       (wr_last)
  );

  dci_out u_dci (
    .clk_acc      (clk_acc),
    .clk_fe       (clk_fe),
    .rst_acc_n    (rst_acc_n),
    .rst_fe_n     (rst_fe_n),
    .scan_en      (scan_en),
    .ports_open   (ports_open),
    .wr_valid     (wr_valid),
    .wr_data      (wr_data),
    .wr_last      (wr_last),
    .free_count   (free_count),
    .m_dci_tready (m_dci_tready),
    .m_dci_tvalid (m_dci_tvalid),
    .m_dci_tdata  (m_dci_tdata),
    .m_dci_tlast  (m_dci_tlast)
  );

  // ==========================================================================
  // Crossbar
  // ==========================================================================

  logic [3:0]        ld_valid;
  logic [3:0][1:0]   ld_kind;
  logic [3:0][63:0]  ld_data;

  xbar u_xbar (
    .clk_acc       (clk_acc),
    .rst_n         (rst_acc_n),
    .bank_data     (bank_data),
    .bank_valid    (bank_valid),
    .bank_lane     (bank_lane),
    .control_valid (control_valid),
    .control_lane  (control_lane),
    .control_kind  (control_kind),
    .control_data  (control_data),
    .lane_abort    (lane_abort),
    .ld_valid      (ld_valid),
    .ld_kind       (ld_kind),
    .ld_data       (ld_data)
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================

  bd_lane u_lane0 (
    .clk_vit   (clk_vit_root),
    .rst_n     (rst_core_n),
    .acc_phase (acc_phase),
    .ld_valid  (ld_valid[0]),
    .ld_kind   (ld_kind[0]),
    .ld_data   (ld_data[0]),
    .res_valid (res_valid[0]),
    .res_data  (res_data[0]),
    .lane_idle (lane_idle[0]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[7:4]),
    .scan_out  (scan_out[7:4])
  );

  bd_lane u_lane1 (
    .clk_vit   (clk_vit_root),
    .rst_n     (rst_core_n),
    .acc_phase (acc_phase),
    .ld_valid  (ld_valid[1]),
    .ld_kind   (ld_kind[1]),
    .ld_data   (ld_data[1]),
    .res_valid (res_valid[1]),
    .res_data  (res_data[1]),
    .lane_idle (lane_idle[1]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[11:8]),
    .scan_out  (scan_out[11:8])
  );

  bd_lane u_lane2 (
    .clk_vit   (clk_vit_root),
    .rst_n     (rst_core_n),
    .acc_phase (acc_phase),
    .ld_valid  (ld_valid[2]),
    .ld_kind   (ld_kind[2]),
    .ld_data   (ld_data[2]),
    .res_valid (res_valid[2]),
    .res_data  (res_data[2]),
    .lane_idle (lane_idle[2]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[15:12]),
    .scan_out  (scan_out[15:12])
  );

  bd_lane u_lane3 (
    .clk_vit   (clk_vit_root),
    .rst_n     (rst_core_n),
    .acc_phase (acc_phase),
    .ld_valid  (ld_valid[3]),
    .ld_kind   (ld_kind[3]),
    .ld_data   (ld_data[3]),
    .res_valid (res_valid[3]),
    .res_data  (res_data[3]),
    .lane_idle (lane_idle[3]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[19:16]),
    .scan_out  (scan_out[19:16])
  );

  // ==========================================================================
  // Phase marker checks
  // ==========================================================================

  // A toggle on clk_acc, compared with its copy on clk_vit, marks the clk_vit
  // cycle that follows each clk_acc edge. acc_phase must be high in exactly
  // those cycles. The check arms after the first edge seen out of reset,
  // because the gates run during reset and acc_phase resets high. A random
  // power-up state could arm it before the first reset, so it also waits
  // for a reset to be seen. phase_check_armed itself starts random, and with
  // rst_core_n high from the start nothing clears it before the first edge,
  // so the check also requires reset_seen.
  logic acc_toggle;
  logic acc_toggle_seen;
  logic phase_check_armed;
  logic acc_edge_before;
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(negedge rst_n) begin
    reset_seen <= 1'b1;
  end

  assign acc_edge_before = acc_toggle != acc_toggle_seen;

  always_ff @(posedge clk_acc or negedge rst_acc_n) begin
    if (!rst_acc_n) begin
      acc_toggle <= 1'b0;
    end else begin
      acc_toggle <= ~acc_toggle;
    end
  end

  always_ff @(posedge clk_vit_root or negedge rst_core_n) begin
    if (!rst_core_n) begin
      acc_toggle_seen   <= 1'b0;
      phase_check_armed <= 1'b0;
    end else begin
      if (reset_seen && phase_check_armed && !test_mode) begin
        acc_phase_after_edge : assert (!acc_edge_before || acc_phase);
        acc_phase_only_after_edge : assert (acc_edge_before || !acc_phase);
      end
      acc_toggle_seen <= acc_toggle;
      if (acc_edge_before && reset_seen) begin
        phase_check_armed <= 1'b1;
      end
    end
  end

endmodule
