// ============================================================================
// llr_ingress.sv  Soft-symbol stream slave and window control
// ============================================================================

module llr_ingress (
  input  logic               clk_fe,
  input  logic               clk_acc,
  input  logic               rst_fe_n,
  input  logic               rst_acc_n,
  input  logic               scan_en,
  input  logic               ports_open,

  // Soft-symbol stream
  input  logic               s_llr_tvalid,
  output logic               s_llr_tready,
  input  logic [47:0]        s_llr_tdata,
  input  logic               s_llr_tlast,

  // Staged and active sets
  input  logic [1:0]         staged_pending,
  output logic               capture_hold,
  input  logic               capture,
  input  logic [1:0]         direct,
  input  logic [1:0]         direct_q,
  input  logic [1:0][3:0]    staged_rmax_log2,
  input  logic [1:0]         act_enable,
  input  logic [1:0][3:0]    act_rmax_log2,
  input  logic [1:0][19:0]   act_hop,
  input  logic [1:0][239:0]  act_cand,
  output logic [1:0]         take,

  // Scheduler
  input  logic [7:0][5:0]    queued,
  input  logic [7:0]         load_want,
  input  logic [7:0]         load_claim,
  input  logic [1:0]         space_busy,
  input  logic               table_full,
  output logic               frame_end,
  output logic               frame_space,
  output logic [10:0]        frame_tag,
  output logic [3:0]         frame_levels,

  // Banks
  input  logic [7:0]         bank_loading,
  output logic [7:0]         beat_valid,
  output logic [7:0]         beat_first,
  output logic [8:0]         beat_word,
  output logic [35:0]        beat_llr,
  output logic [8:0]         merge_word,
  output logic [35:0]        merge_llr
);

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------

  // Tag bits below the window size 2^rmax_log2
  function automatic logic [10:0] low_mask(input logic [3:0] rmax_log2);
    low_mask = ~(11'h7FF << rmax_log2);
  endfunction

  // Repetition of level v as a power of two
  function automatic logic [3:0] level_log2(input logic [3:0] rmax_log2, input logic [1:0] level);
    if (rmax_log2 >= 4'd3) begin
      level_log2 = rmax_log2 - 4'd3 + {2'b00, level};
    end else begin
      level_log2 = {2'b00, level};
    end
  endfunction

  function automatic logic level_exists(input logic [3:0] rmax_log2, input logic [1:0] level);
    level_exists = (rmax_log2 >= 4'd3) || ({2'b00, level} <= rmax_log2);
  endfunction

  function automatic logic [4:0] agg_length(input logic [2:0] agg);
    case (agg)
      3'd0:    agg_length = 5'd1;
      3'd1:    agg_length = 5'd2;
      3'd2:    agg_length = 5'd4;
      3'd3:    agg_length = 5'd8;
      3'd4:    agg_length = 5'd16;
      default: agg_length = 5'd24;
    endcase
  endfunction

  // ==========================================================================
  // Skid buffer (clk_fe write side, clk_acc read side)
  // ==========================================================================

  // Two entries with binary pointers. Each side reads the other's pointer
  // register directly, which holds for any spacing of the clk_fe and clk_acc
  // edges because the pointers only move forward.
  logic [1:0][48:0] fifo_data;
  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic [1:0]       write_next;
  logic [1:0]       fill_next;
  logic             push;

  assign push       = s_llr_tvalid & s_llr_tready;
  assign write_next = write_pointer + {1'b0, push};
  assign fill_next  = write_next - read_pointer;

  always_ff @(posedge clk_fe or negedge rst_fe_n) begin
    if (!rst_fe_n) begin
      write_pointer <= 2'd0;
      s_llr_tready  <= 1'b0;
    end else begin
      write_pointer <= write_next;
      s_llr_tready  <= ports_open & ~fill_next[1];
    end
  end

  // Entries, one gate each
  logic [1:0] entry_write;
  logic [1:0] entry_clk;

  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    assign entry_write[entry] = push & (write_pointer[0] == 1'(entry));

    clock_gate u_gate (
      .clk         (clk_fe),
      .enable      (entry_write[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[entry])
    );

    always_ff @(posedge entry_clk[entry] or negedge rst_fe_n) begin
      if (!rst_fe_n) begin
        fifo_data[entry] <= '0;
      end else begin
        fifo_data[entry] <= {s_llr_tlast, s_llr_tdata};
      end
    end
  end

  // ==========================================================================
  // Head beat decode
  // ==========================================================================

  logic        head_valid;
  logic [48:0] head;
  logic [35:0] head_llr;
  logic        head_space;
  logic [10:0] head_tag;
  logic        head_last;

  assign head_valid = write_pointer != read_pointer;
  assign head       = fifo_data[read_pointer[0]];
  assign head_llr   = head[35:0];
  assign head_space = head[36];
  assign head_tag   = head[47:37];
  assign head_last  = head[48];

  // Beat index within the subframe, per search space, as ECCE and beat in ECCE
  logic [1:0][4:0] ecce_count;
  logic [1:0][3:0] beat_count;
  logic [4:0]      head_ecce;
  logic [3:0]      head_beat;
  logic            head_index_zero;
  logic            head_discard;

  assign head_ecce       = ecce_count[head_space];
  assign head_beat       = beat_count[head_space];
  assign head_index_zero = (head_ecce == 5'd0) && (head_beat == 4'd0);
  assign head_discard    = head_ecce >= 5'd24;

  // Word address with the hop of this tag
  logic [3:0]   head_rmax_log2;
  logic         head_enable;
  logic [19:0]  head_hops;
  logic [239:0] head_cands;
  logic [4:0]   head_hop;
  logic [5:0] ecce_sum;
  logic [4:0] word_ecce;
  logic [8:0] head_word;

  logic [1:0]  slot_stale;
  logic [1:0]  slot_direct;
  logic        move;

  assign head_rmax_log2 = act_rmax_log2[head_space];
  assign head_enable    = act_enable[head_space] & ~slot_direct[read_pointer[0]];
  assign head_hops      = act_hop[head_space];
  assign head_cands     = act_cand[head_space];
  assign head_hop       = head_hops[5 * head_tag[1:0] +: 5];
  assign ecce_sum       = {1'b0, head_ecce} + {1'b0, head_hop};
  assign word_ecce      = (ecce_sum >= 6'd24) ? 5'(ecce_sum - 6'd24) : ecce_sum[4:0];
  assign head_word      = {word_ecce, 3'b000} + {1'b0, word_ecce, 2'b00} + {5'b00000, head_beat};

  // Levels, window starts and ends, and the candidate ranges that hold the word
  logic [3:0]      head_exists;
  logic [3:0]      head_first;
  logic [3:0]      head_close;
  logic [23:0]     head_range;

  always_comb begin
    for (int level = 0; level < 4; level++) begin
      logic [10:0] mask;
      mask               = low_mask(level_log2(head_rmax_log2, 2'(level)));
      head_exists[level] = head_enable & level_exists(head_rmax_log2, 2'(level));
      head_first[level]  = (head_tag & mask) == 11'd0;
      head_close[level]  = (head_tag & mask) == mask;
      for (int entry = 0; entry < 6; entry++) begin
        logic [9:0] cand;
        logic [5:0] offset;
        cand                         = head_cands[(6 * level + entry) * 10 +: 10];
        offset                       = {1'b0, word_ecce} - {1'b0, cand[8:4]};
        head_range[6 * level + entry] = ~offset[5] & (offset[4:0] < agg_length(cand[3:1]));
      end
    end
  end

  // ==========================================================================
  // Take point
  // ==========================================================================

  logic head_take_point;
  logic take_start;

  assign head_take_point = head_valid
                         & head_index_zero
                         & ~slot_stale[read_pointer[0]]
                         & staged_pending[head_space]
                         & ((head_tag & low_mask(head_rmax_log2)) == 11'd0)
                         & ((head_tag & low_mask(staged_rmax_log2[head_space])) == 11'd0);

  // The take waits until the issue stage is empty and no old candidate of
  // this search space is queued or still reading the active set for its
  // header. The decision is registered to keep the head decode off the
  // active-set enables.
  logic        stage_valid;
  logic        take_armed;
  logic        take_space;

  assign take_start = head_take_point & ~stage_valid & ~space_busy[head_space] & ~take_armed;

  always_ff @(posedge clk_acc or negedge rst_acc_n) begin
    if (!rst_acc_n) begin
      take_armed <= 1'b0;
      take_space <= 1'b0;
    end else begin
      take_armed <= take_start;
      take_space <= head_space;
    end
  end

  assign take[0] = take_armed & ~take_space;
  assign take[1] = take_armed & take_space;

  // Buffered beats older than the staged set
  // A capture marks every beat already buffered. A marked beat is no take
  // point, and one whose search space the commit loads at once is discarded
  // with the old set, so only an unmarked take point beat holds the capture.
  // A beat never enters a slot on the edge that frees it.
  logic [1:0]  fill;
  logic [1:0]  slot_full;
  logic        behind_valid;
  logic [48:0] behind;
  logic        behind_space;
  logic [10:0] behind_tag;
  logic        behind_index_zero;
  logic        behind_take_point;

  assign fill = write_pointer - read_pointer;

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    assign slot_full[slot] = (fill == 2'd2) | ((fill == 2'd1) & (read_pointer[0] == 1'(slot)));

    always_ff @(posedge clk_acc or negedge rst_acc_n) begin
      if (!rst_acc_n) begin
        slot_stale[slot]  <= 1'b0;
        slot_direct[slot] <= 1'b0;
      end else if (move && (read_pointer[0] == 1'(slot))) begin
        slot_stale[slot]  <= 1'b0;
        slot_direct[slot] <= 1'b0;
      end else if (capture && slot_full[slot]) begin
        slot_stale[slot]  <= 1'b1;
        slot_direct[slot] <= slot_direct[slot] | direct[fifo_data[slot][36]];
      end
    end
  end

  assign behind_valid      = fill == 2'd2;
  assign behind            = fifo_data[~read_pointer[0]];
  assign behind_space      = behind[36];
  assign behind_tag        = behind[47:37];
  assign behind_index_zero = (behind_space == head_space) ? head_last
                           : (ecce_count[behind_space] == 5'd0) && (beat_count[behind_space] == 4'd0);
  assign behind_take_point = behind_valid
                           & behind_index_zero
                           & ~slot_stale[~read_pointer[0]]
                           & staged_pending[behind_space]
                           & ((behind_tag & low_mask(act_rmax_log2[behind_space])) == 11'd0)
                           & ((behind_tag & low_mask(staged_rmax_log2[behind_space])) == 11'd0);
  assign capture_hold      = head_take_point | behind_take_point;

  // ==========================================================================
  // Issue stage
  // ==========================================================================

  logic             stage_space;
  logic [10:0]      stage_tag;
  logic             stage_last;
  logic [35:0]      stage_llr;
  logic [8:0]       stage_word;
  logic             stage_index_zero;
  logic             stage_discard;
  logic [3:0]       stage_exists;
  logic [3:0]       stage_first;
  logic [3:0]       stage_close;
  logic [3:0][5:0]  stage_range;
  logic             issue;

  // No beat moves on the edge that loads its search space's set at the
  // commit itself, so the beats behind that edge see the loaded set.
  assign move = head_valid & ~head_take_point & ~direct_q[head_space] & (~stage_valid | issue);

  always_ff @(posedge clk_acc or negedge rst_acc_n) begin
    if (!rst_acc_n) begin
      stage_valid <= 1'b0;
    end else if (move) begin
      stage_valid <= 1'b1;
    end else if (issue) begin
      stage_valid <= 1'b0;
    end
  end

  logic stage_clk;

  clock_gate u_stage_gate (
    .clk         (clk_acc),
    .enable      (move),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk or negedge rst_acc_n) begin
    if (!rst_acc_n) begin
      stage_space      <= 1'b0;
      stage_tag        <= '0;
      stage_last       <= 1'b0;
      stage_llr        <= '0;
      stage_word       <= '0;
      stage_index_zero <= 1'b0;
      stage_discard    <= 1'b0;
      stage_exists     <= '0;
      stage_first      <= '0;
      stage_close      <= '0;
      stage_range      <= '0;
    end else begin
      stage_space      <= head_space;
      stage_tag        <= head_tag;
      stage_last       <= head_last;
      stage_llr        <= head_llr;
      stage_word       <= head_word;
      stage_index_zero <= head_index_zero;
      stage_discard    <= head_discard;
      stage_exists     <= head_exists;
      stage_first      <= head_first;
      stage_close      <= head_close;
      stage_range      <= head_range;
    end
  end

  // Read side of the skid buffer and beat counters
  always_ff @(posedge clk_acc or negedge rst_acc_n) begin
    if (!rst_acc_n) begin
      read_pointer <= 2'd0;
      ecce_count   <= '0;
      beat_count   <= '0;
    end else if (move) begin
      read_pointer <= read_pointer + 2'd1;
      if (head_last) begin
        ecce_count[head_space] <= 5'd0;
        beat_count[head_space] <= 4'd0;
      end else if (!head_discard) begin
        if (head_beat == 4'd11) begin
          ecce_count[head_space] <= head_ecce + 5'd1;
          beat_count[head_space] <= 4'd0;
        end else begin
          beat_count[head_space] <= head_beat + 4'd1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Hold rules
  // --------------------------------------------------------------------------

  // Every bank runs the same fixed schedule for a beat: a read at the pins one
  // cycle after the issue and the write-back four cycles after it, or a single
  // write one cycle after it in the first subframe. Keeping the banks of a
  // search space in step lets them share the write-back word and LLRs below.
  logic [3:1]       issued;
  logic [2:1]       issued_space;
  logic [3:1][8:0]  issued_word;
  logic [3:1][35:0] issued_llr;
  logic             slot_taken;
  logic             word_busy;

  // A beat issued now would meet the write-back of the beat three cycles back
  assign slot_taken = issued[3];

  // A beat may not touch a word whose read-modify-write is still open
  assign word_busy = (issued[1] & (issued_space[1] == stage_space) & (issued_word[1] == stage_word))
                   | (issued[2] & (issued_space[2] == stage_space) & (issued_word[2] == stage_word));

  logic [7:0] window_open;
  logic [3:0] window_now;
  logic [3:0] level_write;
  logic [3:0] level_end;
  logic [3:0] level_blocked;
  logic [3:0] level_needed;

  always_comb begin
    for (int level = 0; level < 4; level++) begin
      logic [2:0] bank;
      bank                   = {stage_space, 2'(level)};
      window_now[level]      = window_open[bank] | (stage_index_zero & stage_first[level]);
      level_write[level]     = stage_exists[level] & ~stage_discard & window_now[level];
      level_end[level]       = stage_last & stage_exists[level] & stage_close[level] & window_now[level];
      level_blocked[level]   = level_write[level] & (bank_loading[bank] | load_claim[bank] | load_want[bank]);
      level_needed[level]    = level_write[level] & |(stage_range[level] & queued[bank]);
    end
  end

  assign issue = stage_valid
               & ~slot_taken
               & ~word_busy
               & ~|level_blocked
               & ~|level_needed
               & ~(|level_end & table_full);

  always_ff @(posedge clk_acc or negedge rst_acc_n) begin
    if (!rst_acc_n) begin
      issued       <= '0;
      issued_space <= '0;
      issued_word  <= '0;
      issued_llr   <= '0;
    end else begin
      issued[1]       <= issue & |level_write;
      issued_space[1] <= stage_space;
      issued_word[1]  <= stage_word;
      issued_llr[1]   <= stage_llr;
      issued[3:2]       <= issued[2:1];
      issued_space[2]   <= issued_space[1];
      issued_word[3:2]  <= issued_word[2:1];
      issued_llr[3:2]   <= issued_llr[2:1];
    end
  end

  // --------------------------------------------------------------------------
  // Window state
  // --------------------------------------------------------------------------

  // A bank whose level no longer exists loses its window, and so does every
  // bank of a search space whose take point changes Rmax.
  always_ff @(posedge clk_acc or negedge rst_acc_n) begin
    if (!rst_acc_n) begin
      window_open <= 8'h00;
    end else begin
      for (int bank = 0; bank < 8; bank++) begin
        logic space;
        space = bank[2];
        if (!act_enable[space] || !level_exists(act_rmax_log2[space], 2'(bank))) begin
          window_open[bank] <= 1'b0;
        end else if (take[space] && (staged_rmax_log2[space] != act_rmax_log2[space])) begin
          window_open[bank] <= 1'b0;
        end else if (issue && (stage_space == space) && stage_index_zero) begin
          if (stage_exists[bank % 4] && stage_first[bank % 4]) begin
            window_open[bank] <= 1'b1;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      beat_valid[bank] = issue & (stage_space == bank[2]) & level_write[bank % 4];
      beat_first[bank] = stage_first[bank % 4];
    end
  end

  assign beat_word    = stage_word;
  assign beat_llr     = stage_llr;
  assign merge_word   = issued_word[3];
  assign merge_llr    = issued_llr[3];
  assign frame_end    = issue & stage_last;
  assign frame_space  = stage_space;
  assign frame_tag    = stage_tag;
  assign frame_levels = level_end;

endmodule
