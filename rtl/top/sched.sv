// ============================================================================
// sched.sv  Boundary table, dispatch, retire and records
// ============================================================================

module sched (
  input  logic               clk_acc,
  input  logic               rst_n,
  input  logic               scan_en,

  // Subframe ends from ingress
  input  logic               frame_end,
  input  logic               frame_space,
  input  logic [10:0]        frame_tag,
  input  logic [3:0]         frame_levels,
  output logic               table_full,
  output logic [1:0]         space_busy,
  output logic [7:0][5:0]    queued,
  output logic [7:0]         load_want,
  output logic [7:0]         load_claim,

  // Active sets
  input  logic [1:0][3:0]    act_rmax_log2,
  input  logic [1:0][5:0]    act_size0,
  input  logic [1:0][5:0]    act_size1,
  input  logic [1:0][63:0]   act_rnti,
  input  logic [1:0][3:0]    act_rnti_en,
  input  logic [1:0][63:0]   act_thr,
  input  logic [1:0][239:0]  act_cand,

  // Banks
  input  logic [7:0]         bank_idle,
  input  logic [7:0]         bank_loading,
  output logic [7:0]         load_start,
  output logic [8:0]         load_first,
  output logic [8:0]         load_last,
  output logic [1:0]         load_lane,
  output logic [3:0]         lane_abort,

  // Header and RNTI beats
  output logic               control_valid,
  output logic [1:0]         control_lane,
  output logic [1:0]         control_kind,
  output logic [63:0]        control_data,

  // Lane results
  input  logic [3:0]         res_valid,
  input  logic [3:0][35:0]   res_data,
  input  logic [3:0]         lane_idle,

  // Record FIFO
  input  logic [4:0]         free_count,
  output logic               wr_valid,
  output logic [63:0]        wr_data,
  output logic               wr_last
);

  localparam logic [1:0] STATUS_FAIL  = 2'd0;
  localparam logic [1:0] STATUS_MATCH = 2'd1;
  localparam logic [1:0] STATUS_SKIP  = 2'd2;
  localparam logic [1:0] STATUS_ABORT = 2'd3;

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------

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

  function automatic logic [2:0] count_four(input logic [3:0] bits);
    count_four = {2'b00, bits[0]} + {2'b00, bits[1]} + {2'b00, bits[2]} + {2'b00, bits[3]};
  endfunction

  // ==========================================================================
  // State
  // ==========================================================================

  // Open boundaries, oldest at table_head
  logic [3:0]            slot_valid;
  logic [3:0]            slot_space;
  logic [3:0][10:0]      slot_tag;
  logic [3:0][10:0]      slot_window;
  logic [3:0][4:0]       slot_total;
  logic [3:0][4:0]       slot_decoded;
  logic [3:0][4:0]       slot_skipped;
  logic [3:0][3:0][5:0]  slot_mask;
  logic [1:0]            table_head;
  logic [1:0]            table_tail;
  logic [2:0]            table_count;

  // Lane contexts
  logic [3:0]            busy;
  logic [3:0][1:0]       lane_slot;
  logic [3:0]            lane_space;
  logic [3:0][1:0]       lane_level;
  logic [3:0][4:0]       lane_start;
  logic [3:0][2:0]       lane_agg;
  logic [3:0]            discard;
  logic [3:0]            header_done;
  logic [3:0]            abort_pending;
  logic [3:0]            record_pending;
  logic [3:0]            result_valid;
  logic [3:0][35:0]      result_data;
  logic [3:0]            idle_seen;

  // Retired windows
  logic [1:0]            retired;
  logic [1:0][10:0]      retired_window;

  // Dispatch pipeline
  logic                  describe_valid;
  logic [1:0]            describe_lane;
  logic                  describe_space;
  logic [1:0]            describe_level;
  logic [2:0]            describe_entry;
  logic                  wait_stage_valid;
  logic [1:0]            wait_stage_lane;
  logic                  wait_stage_space;
  logic [1:0]            wait_stage_level;
  logic                  wait_stage_size;
  logic [2:0]            wait_stage_agg;
  logic                  header_valid;
  logic [1:0]            header_lane;
  logic                  header_stage_space;
  logic [1:0]            header_stage_level;
  logic                  header_stage_size;
  logic [2:0]            header_stage_agg;
  logic                  rnti_valid;
  logic [1:0]            rnti_lane;
  logic                  rnti_stage_space;

  // ==========================================================================
  // Results
  // ==========================================================================

  // Results change only on acc_phase edges, so each is seen on one clk_acc edge
  always_ff @(posedge clk_acc or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= '0;
      result_data  <= '0;
      idle_seen    <= '1;
    end else begin
      result_valid <= res_valid;
      idle_seen    <= lane_idle;
      for (int lane = 0; lane < 4; lane++) begin
        if (res_valid[lane]) begin
          result_data[lane] <= res_data[lane];
        end
      end
    end
  end

  logic [3:0]       result_taken;
  logic [3:0]       result_live;
  logic [3:0]       match;
  logic [3:0]       failed;
  logic [3:0]       kept;
  logic [3:0]       count_decoded;
  logic [3:0]       count_skipped;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [35:0] result;
      logic [1:0]  status;
      result              = result_data[lane];
      status              = result[35:34];
      result_taken[lane]  = result_valid[lane] & busy[lane] & ~record_pending[lane];
      result_live[lane]   = result_taken[lane] & ~discard[lane] & (status != STATUS_ABORT);
      match[lane]         = result_live[lane] & (status == STATUS_MATCH);
      failed[lane]        = result_live[lane] & (status == STATUS_FAIL);
      count_skipped[lane] = result_live[lane] & (status == STATUS_SKIP);
    end
  end

  // One match per search space: highest level, then lowest lane
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      kept[lane] = match[lane];
      for (int other = 0; other < 4; other++) begin
        if (match[other] && (other != lane) && (lane_space[other] == lane_space[lane])) begin
          if ((lane_level[other] > lane_level[lane])
              || ((lane_level[other] == lane_level[lane]) && (other < lane))) begin
            kept[lane] = 1'b0;
          end
        end
      end
      count_decoded[lane] = failed[lane] | kept[lane];
    end
  end

  // --------------------------------------------------------------------------
  // Retire
  // --------------------------------------------------------------------------

  logic [1:0]       retire_now;
  logic [1:0][10:0] retire_window;
  logic [3:0]       slot_retired;
  logic [3:0]       abort_now;

  always_comb begin
    for (int space = 0; space < 2; space++) begin
      retire_now[space]    = 1'b0;
      retire_window[space] = '0;
      for (int lane = 0; lane < 4; lane++) begin
        if (kept[lane] && (lane_space[lane] == 1'(space))) begin
          retire_now[space]    = 1'b1;
          retire_window[space] = slot_window[lane_slot[lane]];
        end
      end
    end
    for (int slot = 0; slot < 4; slot++) begin
      logic space;
      space              = slot_space[slot];
      slot_retired[slot] = slot_valid[slot]
                         & retire_now[space]
                         & (slot_window[slot] == retire_window[space]);
    end
    for (int lane = 0; lane < 4; lane++) begin
      abort_now[lane] = busy[lane]
                      & ~discard[lane]
                      & ~record_pending[lane]
                      & ~result_taken[lane]
                      & slot_retired[lane_slot[lane]];
    end
  end

  // ==========================================================================
  // Boundary table
  // ==========================================================================

  logic             push;
  logic [239:0]     frame_cands;
  logic [23:0]      new_mask;
  logic [4:0]       new_total;
  logic             new_dropped;
  logic             frame_retired;
  logic [10:0]      frame_window;
  logic             pop;

  assign frame_cands = act_cand[frame_space];

  always_comb begin
    new_total = '0;
    for (int level = 0; level < 4; level++) begin
      for (int entry = 0; entry < 6; entry++) begin
        new_mask[6 * level + entry] = frame_levels[level] & frame_cands[(6 * level + entry) * 10];
        new_total                   = new_total + {4'd0, new_mask[6 * level + entry]};
      end
    end
  end

  // Rmax windows are named by their first tag. Windows of one search space
  // never share a first tag, even across a take point that changes Rmax,
  // because the take point lies on a boundary of both the old and new windows.
  assign frame_window = frame_tag & (11'h7FF << act_rmax_log2[frame_space]);

  // A boundary inside a retired window queues its candidates as dropped
  assign frame_retired = retired[frame_space]
                       & (frame_window == retired_window[frame_space]);
  assign new_dropped   = frame_retired
                       | (retire_now[frame_space]
                          & (frame_window == retire_window[frame_space]));
  assign push          = frame_end & |frame_levels;
  assign table_full    = table_count[2];

  // Candidates still queued, by bank
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      queued[bank] = '0;
      for (int slot = 0; slot < 4; slot++) begin
        logic [3:0][5:0] levels;
        levels = slot_mask[slot];
        if (slot_valid[slot] && (slot_space[slot] == bank[2])) begin
          queued[bank] = queued[bank] | levels[bank % 4];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Dispatch choice
  // --------------------------------------------------------------------------

  logic [7:0]  reading;
  logic [7:0]  bank_waiting;
  logic [2:0]  chosen_bank;
  logic        any_bank;
  logic [3:0]  lane_free;
  logic [1:0]  chosen_lane;
  logic        any_lane;
  logic [3:0]  demand;
  logic        room;
  logic        want;
  logic        dispatch;
  logic [1:0]  chosen_slot;
  logic [2:0]  chosen_entry;
  logic [5:0]  chosen_mask;
  logic [23:0] dispatch_bit;

  assign reading   = load_claim | bank_loading;
  // lane_idle rises with res_valid and busy falls only after the registered
  // result, so the registered copy is never stale while busy is clear.
  assign lane_free = ~busy & idle_seen;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      bank_waiting[bank] = (queued[bank] != '0) & ~reading[bank];
    end
  end

  always_comb begin
    chosen_bank = '0;
    any_bank    = 1'b0;
    for (int bank = 7; bank >= 0; bank--) begin
      if (bank_waiting[bank]) begin
        chosen_bank = 3'(bank);
        any_bank    = 1'b1;
      end
    end
    chosen_lane = '0;
    any_lane    = 1'b0;
    for (int lane = 3; lane >= 0; lane--) begin
      if (lane_free[lane]) begin
        chosen_lane = 2'(lane);
        any_lane    = 1'b1;
      end
    end
  end

  // Room for a record from every busy lane and an EOB for every open boundary
  assign demand = {1'b0, count_four(busy)} + {1'b0, table_count};
  assign room   = free_count > {1'b0, demand};

  // The bank is announced one cycle ahead so that ingress leaves it alone,
  // and the start waits until its last beat has been written.
  assign want     = any_bank & any_lane & room & ~|retire_now;
  assign dispatch = want & load_want[chosen_bank] & bank_idle[chosen_bank];

  // Oldest boundary first: the slots holding a candidate of the chosen bank
  // are ranked from the table head.
  always_comb begin
    logic [3:0]      slot_has;
    logic [3:0][5:0] slot_entries;
    logic [7:0]      doubled;
    logic [3:0]      ranked;
    logic [1:0]      step;
    for (int slot = 0; slot < 4; slot++) begin
      logic [3:0][5:0] levels;
      levels             = slot_mask[slot];
      slot_entries[slot] = levels[chosen_bank[1:0]];
      slot_has[slot]     = slot_valid[slot] & (slot_space[slot] == chosen_bank[2]) & (slot_entries[slot] != '0);
    end
    doubled = {slot_has, slot_has} >> table_head;
    ranked  = doubled[3:0];
    step    = '0;
    for (int rank = 3; rank >= 0; rank--) begin
      if (ranked[rank]) begin
        step = 2'(rank);
      end
    end
    chosen_slot  = table_head + step;
    chosen_mask  = slot_entries[chosen_slot];
    chosen_entry = '0;
    for (int entry = 5; entry >= 0; entry--) begin
      if (chosen_mask[entry]) begin
        chosen_entry = 3'(entry);
      end
    end
    dispatch_bit = 24'd1 << (6 * chosen_bank[1:0] + chosen_entry);
  end

  always_ff @(posedge clk_acc or negedge rst_n) begin
    if (!rst_n) begin
      load_want <= '0;
    end else begin
      for (int bank = 0; bank < 8; bank++) begin
        load_want[bank] <= want & (chosen_bank == 3'(bank));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Table update
  // --------------------------------------------------------------------------

  logic [3:0][2:0] add_decoded;
  logic [3:0][2:0] add_skipped;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      logic [3:0] decoded_here;
      logic [3:0] skipped_here;
      for (int lane = 0; lane < 4; lane++) begin
        decoded_here[lane] = count_decoded[lane] & (lane_slot[lane] == 2'(slot));
        skipped_here[lane] = count_skipped[lane] & (lane_slot[lane] == 2'(slot));
      end
      add_decoded[slot] = count_four(decoded_here);
      add_skipped[slot] = count_four(skipped_here);
    end
  end

  always_ff @(posedge clk_acc or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid   <= '0;
      slot_space   <= '0;
      slot_tag     <= '0;
      slot_window  <= '0;
      slot_total   <= '0;
      slot_decoded <= '0;
      slot_skipped <= '0;
      slot_mask    <= '0;
      table_head   <= '0;
      table_tail   <= '0;
      table_count  <= '0;
    end else begin
      for (int slot = 0; slot < 4; slot++) begin
        if (push && (table_tail == 2'(slot))) begin
          slot_valid[slot]   <= 1'b1;
          slot_space[slot]   <= frame_space;
          slot_tag[slot]     <= frame_tag;
          slot_window[slot]  <= frame_window;
          slot_total[slot]   <= new_total;
          slot_decoded[slot] <= '0;
          slot_skipped[slot] <= '0;
          slot_mask[slot]    <= new_dropped ? '0 : new_mask;
        end else begin
          slot_decoded[slot] <= slot_decoded[slot] + {2'b00, add_decoded[slot]};
          slot_skipped[slot] <= slot_skipped[slot] + {2'b00, add_skipped[slot]};
          if (slot_retired[slot]) begin
            slot_mask[slot] <= '0;
          end else if (dispatch && (chosen_slot == 2'(slot))) begin
            slot_mask[slot] <= slot_mask[slot] & ~dispatch_bit;
          end
          if (pop && (table_head == 2'(slot))) begin
            slot_valid[slot] <= 1'b0;
          end
        end
      end
      if (push) begin
        table_tail <= table_tail + 2'd1;
      end
      if (pop) begin
        table_head <= table_head + 2'd1;
      end
      table_count <= table_count + {2'b00, push} - {2'b00, pop};
    end
  end

  // Retired windows are forgotten at the first subframe end past them
  always_ff @(posedge clk_acc or negedge rst_n) begin
    if (!rst_n) begin
      retired        <= '0;
      retired_window <= '0;
    end else begin
      for (int space = 0; space < 2; space++) begin
        if (retire_now[space]) begin
          retired[space]        <= 1'b1;
          retired_window[space] <= retire_window[space];
        end else if (frame_end && (frame_space == 1'(space)) && !frame_retired) begin
          retired[space] <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Dispatch pipeline
  // ==========================================================================

  // Descriptor lookup, then the bank start, then the header two cycles later
  // and the RNTI beat after it, so that the first data word follows at once.
  // The active set is read until the RNTI beat, so space_busy covers every
  // stage and a take point waits for it.
  logic [239:0] describe_cands;
  logic [9:0]   describe_cand;
  logic [4:0]   describe_start;
  logic [4:0]   describe_length;
  logic [8:0]   describe_first;
  logic [8:0]   describe_last;
  logic [5:0]   describe_end;

  assign describe_cands  = act_cand[describe_space];
  assign describe_cand   = describe_cands[(6 * describe_level + describe_entry) * 10 +: 10];
  assign describe_start  = describe_cand[8:4];
  assign describe_length = agg_length(describe_cand[3:1]);
  assign describe_end    = {1'b0, describe_start} + {1'b0, describe_length};
  assign describe_first  = {describe_start, 3'b000} + {1'b0, describe_start, 2'b00};
  assign describe_last   = 9'({describe_end, 3'b000} + {1'b0, describe_end, 2'b00} - 9'd1);

  always_ff @(posedge clk_acc or negedge rst_n) begin
    if (!rst_n) begin
      describe_valid <= 1'b0;
      describe_lane  <= '0;
      describe_space <= 1'b0;
      describe_level <= '0;
      describe_entry <= '0;
    end else begin
      describe_valid <= dispatch;
      if (dispatch) begin
        describe_lane  <= chosen_lane;
        describe_space <= chosen_bank[2];
        describe_level <= chosen_bank[1:0];
        describe_entry <= chosen_entry;
      end
    end
  end

  always_ff @(posedge clk_acc or negedge rst_n) begin
    if (!rst_n) begin
      load_start         <= '0;
      load_first         <= '0;
      load_last          <= '0;
      load_lane          <= '0;
      wait_stage_valid   <= 1'b0;
      wait_stage_lane    <= '0;
      wait_stage_space   <= 1'b0;
      wait_stage_level   <= '0;
      wait_stage_size    <= 1'b0;
      wait_stage_agg     <= '0;
      header_valid       <= 1'b0;
      header_lane        <= '0;
      header_stage_space <= 1'b0;
      header_stage_level <= '0;
      header_stage_size  <= 1'b0;
      header_stage_agg   <= '0;
      rnti_valid         <= 1'b0;
      rnti_lane          <= '0;
      rnti_stage_space   <= 1'b0;
    end else begin
      for (int bank = 0; bank < 8; bank++) begin
        load_start[bank] <= describe_valid & ({describe_space, describe_level} == 3'(bank));
      end
      wait_stage_valid <= describe_valid;
      header_valid     <= wait_stage_valid;
      rnti_valid       <= header_valid;
      if (describe_valid) begin
        load_first       <= describe_first;
        load_last        <= describe_last;
        load_lane        <= describe_lane;
        wait_stage_lane  <= describe_lane;
        wait_stage_space <= describe_space;
        wait_stage_level <= describe_level;
        wait_stage_size  <= describe_cand[9];
        wait_stage_agg   <= describe_cand[3:1];
      end
      if (wait_stage_valid) begin
        header_lane        <= wait_stage_lane;
        header_stage_space <= wait_stage_space;
        header_stage_level <= wait_stage_level;
        header_stage_size  <= wait_stage_size;
        header_stage_agg   <= wait_stage_agg;
      end
      if (header_valid) begin
        rnti_lane        <= header_lane;
        rnti_stage_space <= header_stage_space;
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      load_claim[bank] = (describe_valid & ({describe_space, describe_level} == 3'(bank))) | load_start[bank];
    end
  end

  // --------------------------------------------------------------------------
  // Header and RNTI beats
  // --------------------------------------------------------------------------

  logic [5:0]  header_size;
  logic [5:0]  code_length;
  logic [63:0] thresholds;
  logic [15:0] threshold;
  logic [20:0] threshold_product;
  logic [33:0] header_word;

  assign header_size = header_stage_size ? act_size1[header_stage_space] : act_size0[header_stage_space];
  assign code_length = header_size + 6'd16;
  assign thresholds  = act_thr[header_stage_space];
  assign threshold   = thresholds[16 * header_stage_level +: 16];

  always_comb begin
    case (header_stage_agg)
      3'd0:    threshold_product = {5'd0, threshold};
      3'd1:    threshold_product = {4'd0, threshold, 1'b0};
      3'd2:    threshold_product = {3'd0, threshold, 2'b00};
      3'd3:    threshold_product = {2'd0, threshold, 3'b000};
      3'd4:    threshold_product = {1'd0, threshold, 4'b0000};
      default: threshold_product = {1'd0, threshold, 4'b0000} + {2'd0, threshold, 3'b000};
    endcase
  end

  // Starts are at least two cycles apart, because the bank is announced a
  // cycle ahead, so a header and an RNTI beat never share the channel.
  assign header_word   = {act_rnti_en[header_stage_space], threshold_product, header_stage_agg, code_length};
  assign control_valid = header_valid | rnti_valid;
  assign control_lane  = header_valid ? header_lane : rnti_lane;
  assign control_kind  = header_valid ? 2'd1 : 2'd2;
  assign control_data  = header_valid ? {30'd0, header_word} : act_rnti[rnti_stage_space];

  always_comb begin
    for (int space = 0; space < 2; space++) begin
      space_busy[space] = (queued[4 * space] != '0)
                        | (queued[4 * space + 1] != '0)
                        | (queued[4 * space + 2] != '0)
                        | (queued[4 * space + 3] != '0)
                        | (describe_valid & (describe_space == 1'(space)))
                        | (wait_stage_valid & (wait_stage_space == 1'(space)))
                        | (header_valid & (header_stage_space == 1'(space)))
                        | (rnti_valid & (rnti_stage_space == 1'(space)));
    end
  end

  // ==========================================================================
  // Records
  // ==========================================================================

  logic        record_any;
  logic [1:0]  record_lane;
  logic [35:0] record_result;
  logic [3:0]  head_lanes;
  logic        eob_ready;
  logic        write_record;
  logic        write_eob;
  logic        write_any;
  logic        record_clk;
  logic [4:0]  head_dropped;

  // Search space 0 first, then the lowest lane
  always_comb begin
    record_any  = 1'b0;
    record_lane = '0;
    for (int space = 1; space >= 0; space--) begin
      for (int lane = 3; lane >= 0; lane--) begin
        if (record_pending[lane] && (lane_space[lane] == 1'(space))) begin
          record_any  = 1'b1;
          record_lane = 2'(lane);
        end
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      head_lanes[lane] = busy[lane] & (lane_slot[lane] == table_head);
    end
  end

  // The three counts of an EOB record add up to the candidates it queued
  assign record_result = result_data[record_lane];
  assign eob_ready     = slot_valid[table_head] & (slot_mask[table_head] == '0) & ~|head_lanes;
  assign write_record  = record_any & (free_count != 5'd0);
  assign write_eob     = ~record_any & eob_ready & (free_count != 5'd0);
  assign write_any     = write_record | write_eob;
  assign pop           = write_eob;
  assign head_dropped  = slot_total[table_head] - slot_decoded[table_head] - slot_skipped[table_head];

  always_ff @(posedge clk_acc or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
      wr_last  <= 1'b0;
    end else begin
      wr_valid <= write_any;
      wr_last  <= write_eob;
    end
  end

  clock_gate u_record_gate (
    .clk         (clk_acc),
    .enable      (write_any),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_data <= '0;
    end else if (write_record) begin
      wr_data <= {5'd0,
                  slot_tag[lane_slot[record_lane]],
                  3'b000,
                  lane_agg[record_lane],
                  lane_start[record_lane],
                  lane_level[record_lane],
                  lane_space[record_lane],
                  record_result[33:0]};
    end else begin
      wr_data <= {5'd0,
                  slot_tag[table_head],
                  3'b001,
                  10'd0,
                  slot_space[table_head],
                  10'd0,
                  3'd0,
                  head_dropped,
                  3'd0,
                  slot_skipped[table_head],
                  3'd0,
                  slot_decoded[table_head]};
    end
  end

  // ==========================================================================
  // Lane contexts
  // ==========================================================================

  // An abort waits until the header has gone out, so that the lane always
  // answers it with exactly one result.
  always_ff @(posedge clk_acc or negedge rst_n) begin
    if (!rst_n) begin
      busy           <= '0;
      lane_slot      <= '0;
      lane_space     <= '0;
      lane_level     <= '0;
      lane_start     <= '0;
      lane_agg       <= '0;
      discard        <= '0;
      header_done    <= '0;
      abort_pending  <= '0;
      record_pending <= '0;
      lane_abort     <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        lane_abort[lane] <= (abort_now[lane] | abort_pending[lane]) & header_done[lane] & ~result_taken[lane];
        if (dispatch && (chosen_lane == 2'(lane))) begin
          busy[lane]           <= 1'b1;
          lane_slot[lane]      <= chosen_slot;
          lane_space[lane]     <= chosen_bank[2];
          lane_level[lane]     <= chosen_bank[1:0];
          discard[lane]        <= 1'b0;
          header_done[lane]    <= 1'b0;
          abort_pending[lane]  <= 1'b0;
          record_pending[lane] <= 1'b0;
        end else begin
          if (wait_stage_valid && (wait_stage_lane == 2'(lane))) begin
            header_done[lane] <= 1'b1;
          end
          if (abort_now[lane]) begin
            discard[lane] <= 1'b1;
          end
          abort_pending[lane] <= (abort_now[lane] | abort_pending[lane]) & ~header_done[lane] & ~result_taken[lane];
          if (result_taken[lane]) begin
            if (kept[lane]) begin
              record_pending[lane] <= 1'b1;
            end else begin
              busy[lane] <= 1'b0;
            end
          end
          if (write_record && (record_lane == 2'(lane))) begin
            record_pending[lane] <= 1'b0;
            busy[lane]           <= 1'b0;
          end
        end
        if (describe_valid && (describe_lane == 2'(lane))) begin
          lane_start[lane] <= describe_start;
          lane_agg[lane]   <= describe_cand[3:1];
        end
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk_acc) begin
    if (rst_n) begin
      control_channel_shared : assert (!(header_valid && rnti_valid));
      free_lane_idle : assert ((lane_free & ~lane_idle) == '0);
    end
  end

endmodule
