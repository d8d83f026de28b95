// ============================================================================
// bd_top_port_tb.sv  Take points, commits, APB in core reset, queued adds
// ============================================================================

module bd_top_port_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real PCLK_HALF    = 12.5;
  localparam real PCLK_OFFSET  = 3.3719;
  localparam int  POLL_LIMIT   = 400;
  localparam int  EOB_TIMEOUT  = 40000;
  localparam real WATCHDOG_NS  = 2_000_000.0;

  localparam logic [11:0] CTRL    = 12'h000;
  localparam logic [11:0] STATUS  = 12'h004;
  localparam logic [11:0] HOP     = 12'h008;
  localparam logic [11:0] SS_CFG0 = 12'h010;
  localparam logic [11:0] SS_CFG1 = 12'h014;
  localparam logic [11:0] RNTI0   = 12'h020;
  localparam logic [11:0] THR0    = 12'h030;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  real  period_ns = 7.23379;
  logic clk_vit   = 1'b0;
  logic pclk      = 1'b0;
  logic rst_n     = 1'b1;
  logic presetn   = 1'b1;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_vit = ~clk_vit;
  end

  initial begin
    #(PCLK_OFFSET);
    forever #(PCLK_HALF) pclk = ~pclk;
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic        div_sync;
  logic [19:0] scan_out;
  logic        s_llr_tvalid;
  logic        s_llr_tready;
  logic [47:0] s_llr_tdata;
  logic        s_llr_tlast;
  logic        m_dci_tvalid;
  logic        m_dci_tready;
  logic [63:0] m_dci_tdata;
  logic        m_dci_tlast;
  logic [11:0] apb_paddr;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  bd_top dut (
    .clk_vit      (clk_vit),
    .rst_n        (rst_n),
    .div_sync     (div_sync),
    .pclk         (pclk),
    .presetn      (presetn),
    .tclk         (1'b0),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (20'd0),
    .scan_out     (scan_out),
    .s_llr_tvalid (s_llr_tvalid),
    .s_llr_tready (s_llr_tready),
    .s_llr_tdata  (s_llr_tdata),
    .s_llr_tlast  (s_llr_tlast),
    .m_dci_tvalid (m_dci_tvalid),
    .m_dci_tready (m_dci_tready),
    .m_dci_tdata  (m_dci_tdata),
    .m_dci_tlast  (m_dci_tlast),
    .apb_paddr    (apb_paddr),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr)
  );

  // ==========================================================================
  // Bench units
  // ==========================================================================

  logic fe_armed;
  logic fe_last;
  logic synced;
  int   cycle;

  logic        beat_taken;
  logic [47:0] beat_data;
  logic        beat_last;
  int          beat_cycle;
  logic        record_taken;
  logic [63:0] record_data;
  logic        record_last;
  int          record_cycle;

  fe_phase u_phase (
    .clk_vit  (clk_vit),
    .rst_n    (rst_n),
    .div_sync (div_sync),
    .fe_armed (fe_armed),
    .fe_last  (fe_last),
    .synced   (synced),
    .cycle    (cycle)
  );

  apb_master u_apb (
    .pclk    (pclk),
    .presetn (presetn),
    .paddr   (apb_paddr),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  llr_source u_source (
    .clk_vit     (clk_vit),
    .rst_n       (rst_n),
    .quiet       (u_score.awaiting_count == 0),
    .space_quiet ({u_score.awaiting_space[1] == 0, u_score.awaiting_space[0] == 0}),
    .below_limit (u_score.awaiting_count < 4),
    .fe_armed    (fe_armed),
    .fe_last     (fe_last),
    .cycle       (cycle),
    .tvalid      (s_llr_tvalid),
    .tready      (s_llr_tready),
    .tdata       (s_llr_tdata),
    .tlast       (s_llr_tlast),
    .taken       (beat_taken),
    .taken_data  (beat_data),
    .taken_last  (beat_last),
    .taken_cycle (beat_cycle)
  );

  dci_sink u_sink (
    .clk_vit      (clk_vit),
    .fe_armed     (fe_armed),
    .fe_last      (fe_last),
    .cycle        (cycle),
    .check_enable (rst_n && synced),
    .tvalid       (m_dci_tvalid),
    .tready       (m_dci_tready),
    .tdata        (m_dci_tdata),
    .tlast        (m_dci_tlast),
    .taken        (record_taken),
    .taken_data   (record_data),
    .taken_last   (record_last),
    .taken_cycle  (record_cycle)
  );

  record_scoreboard u_score (
    .clk_vit      (clk_vit),
    .rst_n        (rst_n),
    .beat_taken   (beat_taken),
    .beat_data    (beat_data),
    .beat_last    (beat_last),
    .beat_cycle   (beat_cycle),
    .record_taken (record_taken),
    .record_data  (record_data),
    .record_last  (record_last),
    .record_cycle (record_cycle)
  );

  dci_encoder u_encoder ();

  // ==========================================================================
  // Bookkeeping
  // ==========================================================================

  int    errors    = 0;
  int    reports   = 0;
  string test_name = "";

  task automatic fail(input string text);
    errors++;
    reports++;
    if (reports <= 20)
      $display("BENCH FAIL %0t bench: %s", $time, text);
  endtask

  // Beats taken and the cycle of the first, by search space and tag
  int tag_beats[2][2048];
  int first_beat_cycle[2][2048];

  initial
    for (int ss = 0; ss < 2; ss++)
      for (int tag = 0; tag < 2048; tag++) begin
        tag_beats[ss][tag]        = 0;
        first_beat_cycle[ss][tag] = 0;
      end

  always @(posedge clk_vit)
    if (beat_taken) begin
      if (tag_beats[beat_data[36]][beat_data[47:37]] == 0)
        first_beat_cycle[beat_data[36]][beat_data[47:37]] = beat_cycle;
      tag_beats[beat_data[36]][beat_data[47:37]]++;
    end

  // EOB records by search space and tag, as taken
  logic [63:0] eob_record[2][2048];

  always @(posedge clk_vit)
    if (record_taken && record_data[45])
      eob_record[record_data[34]][record_data[58:48]] = record_data;

  // ==========================================================================
  // APB
  // ==========================================================================

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge pclk);
    u_apb.write(address, data, 1'b0);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    @(negedge pclk);
    u_apb.read_value(address, data);
  endtask

  task automatic apb_poll(input logic [11:0] address, input logic [31:0] mask,
                          input logic [31:0] value);
    logic [31:0] data;
    int          reads;
    reads = 0;
    do begin
      apb_read(address, data);
      reads++;
    end while ((data & mask) != value && reads < POLL_LIMIT);
    if ((data & mask) != value) begin
      fail($sformatf("poll of 0x%03h: 0x%08h after %0d reads, waiting for 0x%08h under 0x%08h",
                     address, data, reads, value, mask));
      finish_run();
    end
  endtask

  function automatic logic [11:0] cand_address(input int ss, input int level, input int entry);
    return 12'(12'h100 + 12'h80 * ss + 12'h20 * level + 4 * entry);
  endfunction

  function automatic logic [31:0] cand_word(input int agg, input int start);
    return 32'(1 + (agg << 1) + (start << 4));
  endfunction

  task automatic commit();
    apb_write(CTRL, 32'h1);
  endtask

  // Both resets, released apart, then the first div_sync
  task automatic bring_up();
    #1;
    rst_n   = 1'b0;
    presetn = 1'b0;
    repeat (10) @(negedge clk_vit);
    @(negedge pclk);
    presetn = 1'b1;
    repeat (3) @(negedge clk_vit);
    rst_n = 1'b1;
    apb_poll(STATUS, 32'h1, 32'h0);
    u_phase.send();
    apb_poll(STATUS, 32'h4, 32'h4);
  endtask

  // ==========================================================================
  // Stream helpers
  // ==========================================================================

  function automatic logic [47:0] beat_word(input int ss, input int tag, input logic [35:0] llrs);
    return {11'(tag), 1'(ss), llrs};
  endfunction

  task automatic push_zeros(input int ss, input int tag, input int beats);
    for (int n = 0; n < beats; n++)
      u_source.push(beat_word(ss, tag, 36'h0), n == beats - 1);
  endtask

  // Every candidate of the boundary decoded, none skipped or dropped
  task automatic expect_boundary(input int ss, input int tag, input int total);
    int minimum[3];
    int maximum[3];
    minimum = '{total, 0, 0};
    maximum = minimum;
    u_score.expect_eob(ss, tag, 1, total, minimum, maximum);
  endtask

  task automatic wait_boundary(input int ss, input int tag);
    int waited;
    waited = 0;
    while (!u_score.is_closed(ss, tag) && waited < EOB_TIMEOUT) begin
      @(posedge clk_vit);
      waited++;
    end
    if (!u_score.is_closed(ss, tag)) begin
      fail($sformatf("no EOB record for ss%0d tag %0d within %0d clk_vit cycles", ss, tag,
                     EOB_TIMEOUT));
      finish_run();
    end
  endtask

  task automatic wait_beats(input int ss, input int tag, input int beats);
    int waited;
    waited = 0;
    while (tag_beats[ss][tag] < beats && waited < EOB_TIMEOUT) begin
      @(posedge clk_vit);
      waited++;
    end
    if (tag_beats[ss][tag] < beats) begin
      fail($sformatf("s_llr took %0d of %0d beats of ss%0d tag %0d within %0d clk_vit cycles",
                     tag_beats[ss][tag], beats, ss, tag, EOB_TIMEOUT));
      finish_run();
    end
  endtask

  // ==========================================================================
  // take_point
  // ==========================================================================

  // Set A (Rmax 1, two aggregation 16 candidates on bank 0) is active and set
  // B (Rmax 16, one candidate on each level) is staged for tag 64. Beat 0 of
  // tag 64 follows the last beat of tag 63 at once, while the two candidates
  // of tag 63 still wait on bank 0. Set C (Rmax 1, no candidate) is committed
  // once the port has taken that beat, so tag 64 must still take set B and
  // set C must wait for tag 80.
  localparam int TAKE_TAG      = 64;
  localparam int NEXT_TAKE_TAG = 80;
  localparam int LAST_TAG      = 83;
  localparam int COMMIT_DELAY  = 120;

  int commit_cycle = 0;

  function automatic int levels_ending_rmax16(input int tag);
    return ((tag + 1) % 2 == 0 ? 1 : 0) + ((tag + 1) % 4 == 0 ? 1 : 0) +
           ((tag + 1) % 8 == 0 ? 1 : 0) + ((tag + 1) % 16 == 0 ? 1 : 0);
  endfunction

  always @(posedge clk_vit)
    if (test_name == "take_point" && record_taken && record_data[45] && !record_data[34]
        && record_data[58:48] == 11'(TAKE_TAG))
      fail($sformatf("EOB record %016h closes ss0 tag %0d, a boundary that only set C makes; the set staged when the port took beat 0 of tag %0d (set B, lowest level R = 2) must be taken there, and set C, committed %0d clk_vit cycles later, only at tag %0d (Interface Specification, section 4.3)",
                     record_data, TAKE_TAG, TAKE_TAG, commit_cycle - first_beat_cycle[0][TAKE_TAG],
                     NEXT_TAKE_TAG));

  task automatic run_take_point();
    int taken_cycle;
    int total;

    for (int tag = 61; tag < TAKE_TAG; tag++)
      expect_boundary(0, tag, 2);
    for (int tag = TAKE_TAG; tag < NEXT_TAKE_TAG; tag++) begin
      total = levels_ending_rmax16(tag);
      if (total > 0)
        expect_boundary(0, tag, total);
    end
    for (int tag = NEXT_TAKE_TAG; tag <= LAST_TAG; tag++)
      expect_boundary(0, tag, 0);

    bring_up();

    // set A, taken at the commit
    apb_write(SS_CFG0, 32'h8001_1000);
    apb_write(cand_address(0, 0, 0), cand_word(4, 0));
    apb_write(cand_address(0, 0, 1), cand_word(4, 0));
    commit();
    apb_poll(STATUS, 32'h2, 32'h2);

    // set B, staged for tag 64
    apb_write(SS_CFG0, 32'h8001_1004);
    apb_write(cand_address(0, 0, 0), cand_word(0, 0));
    apb_write(cand_address(0, 0, 1), 32'h0);
    for (int level = 1; level < 4; level++)
      apb_write(cand_address(0, level, 0), cand_word(0, 0));
    commit();

    for (int tag = 61; tag <= TAKE_TAG; tag++)
      push_zeros(0, tag, 288);
    for (int tag = TAKE_TAG + 1; tag <= LAST_TAG; tag++)
      push_zeros(0, tag, 12);

    wait_beats(0, TAKE_TAG, 1);
    taken_cycle = first_beat_cycle[0][TAKE_TAG];
    $display("run take_point: beat 0 of ss0 tag %0d taken on clk_vit edge %0d", TAKE_TAG,
             taken_cycle);

    // set C, pending until its commit
    apb_write(cand_address(0, 0, 0), 32'h0);
    apb_write(SS_CFG0, 32'h8001_1000);
    while (cycle < taken_cycle + COMMIT_DELAY)
      @(posedge clk_vit);
    @(negedge pclk);
    commit_cycle = cycle;
    $display("run take_point: commit of set C starts on edge %0d with %0d beats of tag %0d taken",
             commit_cycle, tag_beats[0][TAKE_TAG], TAKE_TAG);
    // The second candidate of tag 63 cannot start before the first has read
    // its 192 words, about 390 clk_vit cycles after the boundary.
    if (u_score.is_closed(0, TAKE_TAG - 1))
      fail($sformatf("the commit of set C started after the EOB record of ss0 tag %0d, so the take point cannot be tested with old candidates queued",
                     TAKE_TAG - 1));
    if (tag_beats[0][TAKE_TAG] > 2)
      fail($sformatf("s_llr took %0d beats of ss0 tag %0d while candidates of tag %0d were still queued; the take point beat must wait at the head of the input buffer, with one beat behind it (Interface Specification, sections 4.3 and 6.7)",
                     tag_beats[0][TAKE_TAG], TAKE_TAG, TAKE_TAG - 1));
    u_apb.write(CTRL, 32'h1, 1'b0);
    $display("run take_point: commit of set C held for %0d wait states, %0d beats of tag %0d taken",
             u_apb.last_waits, tag_beats[0][TAKE_TAG], TAKE_TAG);

    wait_boundary(0, LAST_TAG);
    repeat (200) @(posedge clk_vit);
    finish_run();
  endtask

  // ==========================================================================
  // core_reset_apb
  // ==========================================================================

  // The fall of rst_n may still let an access complete on the next pclk edge
  // if pready was already high. Every later edge must hold it until the core
  // has left reset.
  localparam int  LONG_PULSES  = 20;
  localparam int  SHORT_PULSES = 50;
  localparam int  SETTLE_PCLK  = 20;
  localparam int  DRAIN_LIMIT  = 200;
  localparam int  REPORT_LIMIT = 3;
  localparam real EDGE_MARGIN  = 0.03;

  int random_seed = 20_517;

  logic [15:0] threshold[4]  = '{16'h0, 16'h0, 16'h0, 16'h0};
  logic        traffic_run   = 1'b0;
  logic        traffic_busy  = 1'b0;
  int          traffic_count = 0;

  logic    reset_window   = 1'b0;
  logic    ready_at_fall  = 1'b0;
  logic    pulse_failed   = 1'b0;
  int      reset_edges    = 0;
  int      rise_edges     = 0;
  int      release_edges  = 0;
  int      failed_pulses  = 0;
  int      early_accesses = 0;
  realtime fall_time      = 0.0;
  realtime rise_time      = 0.0;
  realtime release_time   = -1.0;
  realtime pclk_edge      = 0.0;
  realtime vit_edge       = 0.0;

  always @(posedge pclk or negedge pclk) pclk_edge = $realtime;
  always @(posedge clk_vit or negedge clk_vit) vit_edge = $realtime;

  // Only the first few failing pulses are printed, the rest are counted
  task automatic pulse_fail(input string text);
    if (!pulse_failed) begin
      failed_pulses++;
      if (failed_pulses <= REPORT_LIMIT)
        fail(text);
      else
        errors++;
    end else begin
      errors++;
    end
    pulse_failed = 1'b1;
  endtask

  // The core reset is released on the second clk_vit rising edge after rst_n
  // rises. Edges are told apart by time, not by process order, because a
  // pclk edge in the same step still sees the core in reset.
  always @(posedge clk_vit)
    if (reset_window && rst_n === 1'b1 && release_time < 0.0 && $realtime > rise_time) begin
      rise_edges++;
      if (rise_edges == 2)
        release_time = $realtime;
    end

  // Held from the fall of rst_n until two pclk rising edges after the release
  always @(posedge pclk) begin
    if (reset_window) begin
      reset_edges++;
      if (release_time >= 0.0 && $realtime > release_time)
        release_edges++;
      if (apb_psel && apb_penable && apb_pready === 1'b1) begin
        if (reset_edges == 1 && ready_at_fall)
          early_accesses++;
        else if (reset_edges == 1 && rst_n !== 1'b1)
          pulse_fail($sformatf("APB access to 0x%03h completed on the first pclk edge after rst_n fell, %0.1f ns into the core reset, although apb_pready was low before the fall (Interface Specification, section 4.4)",
                               apb_paddr, $realtime - fall_time));
        else if (rst_n !== 1'b1)
          pulse_fail($sformatf("APB access to 0x%03h completed on pclk edge %0d after rst_n fell, %0.1f ns into the core reset with rst_n still low; every access must be held while the core is in reset (Interface Specification, section 4.4)",
                               apb_paddr, reset_edges, $realtime - fall_time));
        else
          pulse_fail($sformatf("APB access to 0x%03h completed %0.1f ns after a %0.3f ns rst_n pulse ended, on pclk edge %0d after the core reset was released; every access must be held until two pclk rising edges after that release (Interface Specification, section 4.4)",
                               apb_paddr, $realtime - rise_time, rise_time - fall_time, release_edges));
      end
      if (release_edges >= 2)
        reset_window = 1'b0;
    end
  end

  // Keeps rst_n edges off the clock edges, so that no edge of the design
  // races the bench
  task automatic clear_of_edges();
    while ($realtime - pclk_edge < EDGE_MARGIN || pclk_edge + PCLK_HALF - $realtime < EDGE_MARGIN
           || $realtime - vit_edge < EDGE_MARGIN
           || vit_edge + period_ns / 2.0 - $realtime < EDGE_MARGIN)
      #(EDGE_MARGIN + 0.01);
  endtask

  task automatic pulse_core_reset(input real width);
    clear_of_edges();
    ready_at_fall = (apb_pready === 1'b1);
    pulse_failed  = 1'b0;
    reset_window  = 1'b1;
    reset_edges   = 0;
    rise_edges    = 0;
    release_edges = 0;
    release_time  = -1.0;
    fall_time     = $realtime;
    rst_n         = 1'b0;
    #(width);
    clear_of_edges();
    rise_time = $realtime;
    rst_n     = 1'b1;
  endtask

  // Configured and synced, STATUS 6
  task automatic restore_status();
    u_phase.send();
    commit();
    apb_poll(STATUS, 32'h7, 32'h6);
  endtask

  function automatic real random_ns(input real low, input real high);
    return low + (high - low) * real'($urandom_range(0, 100_000)) / 100_000.0;
  endfunction

  // Reads and writes of THR, back to back, until traffic_run falls
  task automatic threshold_traffic();
    logic [31:0] data;
    logic        error;
    logic [15:0] value;
    int          level;
    traffic_busy = 1'b1;
    @(negedge pclk);
    while (traffic_run) begin
      level = $urandom_range(0, 3);
      if ($urandom_range(0, 1) == 1) begin
        value = 16'($urandom);
        u_apb.access(1'b1, 12'(THR0 + 4 * level), {16'h0, value}, data, error);
        threshold[level] = value;
        if (error !== 1'b0)
          fail($sformatf("write of THR%0d gave pslverr %b", level, error));
      end else begin
        u_apb.access(1'b0, 12'(THR0 + 4 * level), 32'h0, data, error);
        if (error !== 1'b0 || data !== {16'h0, threshold[level]})
          fail($sformatf("read of THR%0d gave 0x%08h with pslverr %b, expected 0x%08h; rst_n must leave the pending registers as they are (Interface Specification, section 7)",
                         level, data, error, {16'h0, threshold[level]}));
      end
      traffic_count++;
    end
    traffic_busy = 1'b0;
  endtask

  task automatic check_status_after(input string when, input real width);
    logic [31:0] data;
    apb_read(STATUS, data);
    if (data[2:0] != 3'b000)
      fail($sformatf("STATUS 0x%08h %s a %0.3f ns rst_n pulse; CFG_VALID and SYNCED must read 0 until a commit and a div_sync follow the reset (Interface Specification, section 4.2)",
                     data, when, width));
  endtask

  task automatic run_core_reset_apb();
    real         width;
    real         done_time;
    logic [31:0] data;
    int          waited;
    int          longest;
    int          status_failures;

    void'($value$plusargs("seed=%d", random_seed));
    void'($urandom(random_seed));
    bring_up();
    for (int level = 0; level < 4; level++) begin
      threshold[level] = 16'(17 * level + 5);
      apb_write(12'(THR0 + 4 * level), {16'h0, threshold[level]});
    end

    // 25 to 325 ns during THR traffic
    for (int pulse = 0; pulse < LONG_PULSES; pulse++) begin
      restore_status();
      traffic_run = 1'b1;
      fork
        threshold_traffic();
      join_none
      #(random_ns(40.0, 140.0));
      width = random_ns(25.0, 325.0);
      pulse_core_reset(width);
      repeat (SETTLE_PCLK) @(posedge pclk);
      traffic_run = 1'b0;
      waited = 0;
      while ((traffic_busy || u_apb.busy) && waited < DRAIN_LIMIT) begin
        @(posedge pclk);
        waited++;
      end
      if (traffic_busy || u_apb.busy) begin
        fail($sformatf("an APB access was still held %0d pclk cycles after a %0.1f ns core reset ended",
                       SETTLE_PCLK + DRAIN_LIMIT, width));
        finish_run();
      end
      check_status_after("after", width);
    end
    $display("run core_reset_apb: %0d THR accesses around %0d pulses of 25 to 325 ns, %0d completed on the first pclk edge of a reset",
             traffic_count, LONG_PULSES, early_accesses);
    if (failed_pulses > 0)
      fail($sformatf("%0d of %0d pulses of 25 to 325 ns let an APB access complete before the core had left reset (Interface Specification, section 4.4)",
                     failed_pulses, LONG_PULSES));

    // 2 to 21 ns, STATUS read in the first pclk cycle after the release
    longest         = 0;
    failed_pulses   = 0;
    status_failures = 0;
    for (int pulse = 0; pulse < SHORT_PULSES; pulse++) begin
      restore_status();
      @(negedge pclk);
      #(random_ns(0.0, 2.0 * PCLK_HALF));
      width = random_ns(2.0, 21.0);
      pulse_core_reset(width);
      @(negedge pclk);
      u_apb.read_value(STATUS, data);
      done_time = $realtime - PCLK_HALF;
      if (data[2:0] != 3'b000) begin
        status_failures++;
        if (status_failures <= REPORT_LIMIT)
          fail($sformatf("STATUS read started in the first pclk cycle after a %0.3f ns rst_n pulse completed %0.1f ns after rst_n rose with 0x%08h; it must be held until the core has left reset and then show CFG_VALID and SYNCED at 0 (Interface Specification, sections 4.2 and 4.4)",
                         width, done_time - rise_time, data));
        else
          errors++;
      end
      if (u_apb.last_waits > longest)
        longest = u_apb.last_waits;
      repeat (40) @(posedge clk_vit);
      check_status_after("40 clk_vit cycles after", width);
    end
    $display("run core_reset_apb: %0d pulses of 2 to 21 ns, at most %0d wait states on the STATUS read after them",
             SHORT_PULSES, longest);
    if (failed_pulses > 0)
      fail($sformatf("%0d of %0d pulses of 2 to 21 ns let an APB access complete before the core had left reset (Interface Specification, section 4.4)",
                     failed_pulses, SHORT_PULSES));
    if (status_failures > 0)
      fail($sformatf("%0d of %0d STATUS reads after pulses of 2 to 21 ns showed CORE_RESET, CFG_VALID or SYNCED set (Interface Specification, sections 4.2 and 4.4)",
                     status_failures, SHORT_PULSES));
    finish_run();
  endtask

  // ==========================================================================
  // queued_adds
  // ==========================================================================

  // The level 1 candidate of tag 157 waits on bank 1 while the DCI FIFO is
  // full. Tag 158 opens the next window away from its words, and tag 159
  // then carries the inverse of the DCI at magnitude 31 on words 0 to 95.
  // Its adds must wait until the candidate has read those words.
  localparam int          WINDOW_TAG      = 156;
  localparam int          FILL_TAG        = 300;
  localparam int          FILL_RECORDS    = 17;
  localparam int          PAYLOAD_BITS    = 24;
  localparam int          READY_DELAY     = 4000;
  localparam int          SUBFRAME_CYCLES = 1200;
  localparam logic [15:0] RNTI            = 16'h5a3c;
  localparam logic [31:0] PAYLOAD         = 32'hb7e1_5163;

  task automatic push_dci(input int tag, input logic [1727:0] bits, input int magnitude);
    logic [35:0] llrs;
    for (int n = 0; n < 288; n++) begin
      llrs = '0;
      if (n < 96)
        for (int i = 0; i < 6; i++)
          llrs[6 * i +: 6] = 6'(bits[6 * n + i] ? -magnitude : magnitude);
      u_source.push(beat_word(0, tag, llrs), n == 287);
    end
  endtask

  task automatic run_queued_adds();
    logic [1727:0] bits;
    logic [1727:0] inverse;
    logic [47:0]   word;
    logic [31:0]   inverse_payload;
    logic [31:0]   payload;
    logic [63:0]   record;
    int            code_length;
    int            ready_cycle;

    code_length = PAYLOAD_BITS + 16;
    payload     = PAYLOAD & ~((32'h1 << (32 - PAYLOAD_BITS)) - 32'h1);
    bits        = u_encoder.encode(code_length, 8, payload, RNTI);
    inverse     = ~bits;

    // The inverted code word must not pass the CRC, or tag 159 would match
    word = ~u_encoder.code_word(code_length, payload, RNTI) & ((48'h1 << code_length) - 48'h1);
    inverse_payload = '0;
    for (int k = 0; k < PAYLOAD_BITS; k++)
      inverse_payload[31 - k] = word[k];
    if (u_encoder.code_word(code_length, inverse_payload, RNTI) == word)
      fail("the inverted DCI passes its own CRC, so the candidate of tag 159 could match");

    for (int tag = FILL_TAG; tag < FILL_TAG + FILL_RECORDS; tag++)
      expect_boundary(1, tag, 0);
    expect_boundary(0, WINDOW_TAG, 0);
    expect_boundary(0, WINDOW_TAG + 1, 1);
    expect_boundary(0, WINDOW_TAG + 2, 0);
    expect_boundary(0, WINDOW_TAG + 3, 1);
    record        = '0;
    record[31:0]  = payload;
    record[36:35] = 2'd1;
    record[44:42] = 3'd3;
    record[58:48] = 11'(WINDOW_TAG + 1);
    u_score.expect_group(0, 1, 1);
    u_score.allow(record);

    u_sink.hold = 1'b1;
    bring_up();
    apb_write(HOP, 32'(16 << 10));
    apb_write(SS_CFG0, 32'(32'h8001_0001 | (PAYLOAD_BITS << 8)));
    apb_write(cand_address(0, 1, 0), cand_word(3, 0));
    apb_write(RNTI0, {15'd0, 1'b1, RNTI});
    apb_write(SS_CFG1, 32'h8001_0100);
    commit();
    apb_poll(STATUS, 32'h2, 32'h2);

    for (int tag = FILL_TAG; tag < FILL_TAG + FILL_RECORDS; tag++)
      push_zeros(1, tag, 1);
    push_dci(WINDOW_TAG, bits, 3);
    push_dci(WINDOW_TAG + 1, bits, 3);
    push_zeros(0, WINDOW_TAG + 2, 12);
    push_dci(WINDOW_TAG + 3, inverse, 31);

    // m_dci_tready stays low long enough for all of tag 159 at full rate
    wait_beats(0, WINDOW_TAG + 2, 12);
    ready_cycle = first_beat_cycle[1][FILL_TAG] + READY_DELAY;
    if (ready_cycle < cycle + SUBFRAME_CYCLES)
      ready_cycle = cycle + SUBFRAME_CYCLES;
    while (cycle < ready_cycle)
      @(posedge clk_vit);
    $display("run queued_adds: m_dci_tready rises on edge %0d with %0d of 288 beats of tag %0d taken",
             cycle, tag_beats[0][WINDOW_TAG + 3], WINDOW_TAG + 3);
    if (m_dci_tvalid !== 1'b1)
      fail("no record waits at m_dci before m_dci_tready rises, so dispatch was never stopped");
    if (tag_beats[0][WINDOW_TAG + 3] > 3)
      fail($sformatf("s_llr took %0d beats of ss0 tag %0d while the candidate of tag %0d was queued; beat 0 adds to word 0 in its range and must wait in the issue stage, with two beats behind it (Interface Specification, section 6.7)",
                     tag_beats[0][WINDOW_TAG + 3], WINDOW_TAG + 3, WINDOW_TAG + 1));
    u_sink.hold = 1'b0;

    wait_boundary(0, WINDOW_TAG + 3);
    repeat (200) @(posedge clk_vit);
    if (u_score.dci_cycle[0][WINDOW_TAG + 1] == 0)
      fail($sformatf("no DCI record for ss0 tag %0d (EOB record %016h); its level 1 candidate must decode the sums of its own window, tags %0d and %0d, so the adds of tag %0d must wait until it has read words 0 to 95 (Interface Specification, sections 6.1 and 6.3)",
                     WINDOW_TAG + 1, eob_record[0][WINDOW_TAG + 1], WINDOW_TAG, WINDOW_TAG + 1,
                     WINDOW_TAG + 3));
    finish_run();
  endtask

  // ==========================================================================
  // commit_hold
  // ==========================================================================

  // Both search spaces run Rmax 1 with two aggregation 1 candidates at ECCE 0,
  // so every one-beat subframe makes a boundary and the decodes hold the
  // stream. Words 0 to 11 of both banks are filled once with a code word
  // scrambled by an RNTI that is not enabled, and every later beat rewrites
  // word 0 with the same LLRs, so every candidate decodes without a match.
  // Every commit re-stages the same set. The next one starts only after both
  // search spaces have taken it, because until then a take point beat may
  // rightly hold the write.
  localparam int          HOLD_COMMITS    = 8;
  localparam int          FIRST_COMMIT    = 3000;
  localparam int          COMMIT_SPACING  = 2000;
  localparam int          REACH_PCLK      = 5;
  localparam int          RELEASE_PCLK    = 12;
  localparam int          HOLD_LIMIT_PCLK = 2000;
  localparam int          SETTLE_BEATS    = 3;
  localparam int          OPEN_MINIMUM    = 5;
  localparam int          FEED_DEPTH      = 4;
  localparam int          FILL_SIZE       = 16;
  localparam logic [15:0] FILL_RNTI       = 16'h6b2d;
  localparam logic [31:0] FILL_PAYLOAD    = 32'h9c4e_0000;

  logic        feeding        = 1'b0;
  logic [1:0]  feed_spaces    = 2'b11;
  logic [1:0]  expect_spaces  = 2'b11;
  int          next_tag[2]    = '{0, 0};
  logic [31:0] space_state    = 32'h2f6b_1d35;
  logic [35:0] fill_llrs[12];
  int          timed_commits  = 0;

  // Every beat taken, by the clk_fe edge that took it
  realtime beat_edge[$];
  int      beat_space[$];

  always @(posedge clk_vit)
    if (beat_taken) begin
      beat_edge.push_back($realtime - period_ns);
      beat_space.push_back(int'(beat_data[36]));
    end

  logic    write_watch = 1'b0;
  realtime write_done  = 0.0;

  always @(posedge pclk)
    if (write_watch && apb_psel && apb_penable && apb_pready === 1'b1)
      write_done = $realtime;

  function automatic logic [31:0] space_word(input logic enable);
    return {enable, 9'h0, 6'd1, 2'b00, 6'(FILL_SIZE), 8'h00};
  endfunction

  task automatic make_fill();
    logic [1727:0] bits;
    bits = u_encoder.encode(FILL_SIZE + 16, 1, FILL_PAYLOAD, FILL_RNTI);
    for (int n = 0; n < 12; n++)
      for (int i = 0; i < 6; i++)
        fill_llrs[n][6 * i +: 6] = bits[6 * n + i] ? 6'(-31) : 6'(31);
  endtask

  // Rmax 1, SIZE0 16, entries 0 and 1 of level 0, four RNTIs other than
  // FILL_RNTI
  task automatic configure_spaces(input logic [1:0] enable);
    for (int j = 0; j < 4; j++)
      apb_write(12'(RNTI0 + 4 * j), {15'd0, 1'b1, 16'(16'h1111 * (j + 1))});
    for (int ss = 0; ss < 2; ss++) begin
      apb_write(12'(SS_CFG0 + 4 * ss), space_word(enable[ss]));
      apb_write(cand_address(ss, 0, 0), cand_word(0, 0));
      apb_write(cand_address(ss, 0, 1), cand_word(0, 0));
    end
  endtask

  function automatic int draw_space();
    space_state = space_state ^ (space_state << 13);
    space_state = space_state ^ (space_state >> 17);
    space_state = space_state ^ (space_state << 5);
    return int'(space_state[7]);
  endfunction

  task automatic push_fill(input int ss);
    expect_boundary(ss, next_tag[ss], 2);
    for (int n = 0; n < 12; n++)
      u_source.push(beat_word(ss, next_tag[ss], fill_llrs[n]), n == 11);
    next_tag[ss]++;
  endtask

  task automatic push_single(input int ss);
    if (expect_spaces[ss])
      expect_boundary(ss, next_tag[ss], 2);
    u_source.push(beat_word(ss, next_tag[ss], fill_llrs[0]), 1'b1);
    next_tag[ss]++;
  endtask

  // One-beat subframes in a fixed random order of the spaces in feed_spaces
  task automatic feed_stream();
    int ss;
    while (feeding) begin
      if (u_source.pending() < FEED_DEPTH && feed_spaces != 2'b00) begin
        ss = draw_space();
        if (!feed_spaces[ss])
          ss = 1 - ss;
        push_single(ss);
      end
      @(posedge clk_vit);
    end
  endtask

  // The port has taken a beat of each search space since the last commit
  // completed and SETTLE_BEATS more behind the later one, so both take points
  // have left the input buffer.
  function automatic logic takes_done(input int from, input realtime completion);
    int first[2];
    int later;
    first = '{-1, -1};
    for (int n = from; n < beat_edge.size(); n++)
      if (beat_edge[n] > completion && first[beat_space[n]] < 0)
        first[beat_space[n]] = n;
    if (first[0] < 0 || first[1] < 0)
      return 1'b0;
    later = first[0] > first[1] ? first[0] : first[1];
    return beat_edge.size() - 1 - later >= SETTLE_BEATS;
  endfunction

  task automatic wait_takes(input int from, input realtime completion, input int completion_cycle);
    int waited;
    waited = 0;
    while ((cycle < completion_cycle + COMMIT_SPACING || !takes_done(from, completion))
           && waited < EOB_TIMEOUT) begin
      @(posedge clk_vit);
      waited++;
    end
    if (!takes_done(from, completion)) begin
      fail($sformatf("the port took no beat of one search space, or fewer than %0d beats behind it, within %0d clk_vit cycles after commit %0d",
                     SETTLE_BEATS, EOB_TIMEOUT, timed_commits));
      finish_run();
    end
  endtask

  // One CTRL write at a held stream. The request has reached the core five
  // pclk cycles after the setup phase starts, and once the port has taken two
  // beats after that, no beat from before the request is left in the input
  // buffer. The write must then complete within RELEASE_PCLK cycles.
  task automatic timed_commit(input int number, output realtime completion, output int from);
    realtime start;
    realtime reach;
    realtime second;
    int      open;
    int      held;
    int      during;
    int      after_reach;
    logic    completed;

    @(negedge pclk);
    start = $realtime;
    reach = start + REACH_PCLK * 2.0 * PCLK_HALF;
    from  = beat_edge.size() > 4 ? beat_edge.size() - 4 : 0;
    open  = u_score.awaiting_count;
    if (open < OPEN_MINIMUM || s_llr_tvalid !== 1'b1)
      fail($sformatf("commit %0d starts with %0d boundaries open or buffered and s_llr_tvalid %b, so the stream is not held by decodes",
                     number, open, s_llr_tvalid));

    write_done  = 0.0;
    write_watch = 1'b1;
    fork
      u_apb.write(CTRL, 32'h1, 1'b0);
    join_none
    held = 0;
    while (write_done == 0.0 && held < HOLD_LIMIT_PCLK) begin
      @(posedge pclk);
      held++;
    end

    // Let the stream drain if the write is still held, so that it can end
    if (write_done == 0.0) begin
      fail($sformatf("the CTRL write of commit %0d is still held %0d pclk cycles after it started, with %0d beats taken since (Interface Specification, sections 4.3 and 4.4)",
                     number, HOLD_LIMIT_PCLK, beat_edge.size() - from));
      feeding = 1'b0;
      held    = 0;
      while (write_done == 0.0 && held < HOLD_LIMIT_PCLK) begin
        @(posedge pclk);
        held++;
      end
      if (write_done == 0.0) begin
        fail($sformatf("the CTRL write of commit %0d never completed after the stream stopped",
                       number));
        finish_run();
      end
    end
    while (u_apb.busy)
      @(posedge clk_vit);
    write_watch = 1'b0;
    completion  = write_done;
    timed_commits++;

    during      = 0;
    after_reach = 0;
    second      = 0.0;
    for (int n = from; n < beat_edge.size(); n++)
      if (beat_edge[n] < write_done) begin
        if (beat_edge[n] > start)
          during++;
        if (beat_edge[n] > reach) begin
          after_reach++;
          if (after_reach == 2)
            second = beat_edge[n];
        end
      end
    completed = after_reach < 2;

    $display("run commit_hold: commit %0d on clk_vit edge %0d with %0d boundaries open or buffered, %0d wait states, %0d beats taken during the write, %0d after the request reached the core%s",
             number, cycle, open, u_apb.last_waits, during, after_reach,
             completed ? "" : $sformatf(", completed %0.1f pclk cycles after the second of them",
                                        (write_done - second) / (2.0 * PCLK_HALF)));
    if (!completed && write_done - second > RELEASE_PCLK * 2.0 * PCLK_HALF)
      fail($sformatf("the CTRL write of commit %0d was held %0d wait states and completed %0.1f pclk cycles after the port had taken two beats since the request reached the core, %0d beats in all during the write; by then no beat taken before the request is buffered, and no other beat may hold the commit, so the write must complete within %0d pclk cycles (Interface Specification, sections 4.3, 4.4 and 6.7)",
                     number, u_apb.last_waits, (write_done - second) / (2.0 * PCLK_HALF), during,
                     RELEASE_PCLK));
  endtask

  task automatic run_commit_hold();
    realtime completion;
    int      from;
    int      start_cycle;
    int      start_beats;
    int      last_tag[2];
    realtime stream_start;

    make_fill();
    bring_up();
    configure_spaces(2'b11);
    commit();
    apb_poll(STATUS, 32'h2, 32'h2);

    push_fill(0);
    push_fill(1);
    feeding = 1'b1;
    fork
      feed_stream();
    join_none

    wait_beats(1, 0, 12);
    start_cycle  = cycle;
    start_beats  = beat_edge.size();
    stream_start = beat_edge[start_beats - 1];
    while (cycle < start_cycle + FIRST_COMMIT)
      @(posedge clk_vit);
    timed_commit(1, completion, from);
    for (int number = 2; number <= HOLD_COMMITS; number++) begin
      wait_takes(from, completion, cycle);
      timed_commit(number, completion, from);
    end

    $display("run commit_hold: %0d one-beat subframes taken on clk_vit edges %0d to %0d, one every %0.1f clk_vit cycles",
             beat_edge.size() - start_beats, start_cycle, cycle,
             (beat_edge[beat_edge.size() - 1] - stream_start)
               / ((beat_edge.size() - start_beats) * period_ns));
    feeding = 1'b0;
    repeat (2) @(posedge clk_vit);
    last_tag = '{next_tag[0] - 1, next_tag[1] - 1};
    wait_boundary(0, last_tag[0]);
    wait_boundary(1, last_tag[1]);
    repeat (200) @(posedge clk_vit);
    if (timed_commits != HOLD_COMMITS)
      fail($sformatf("%0d of %0d commits were measured", timed_commits, HOLD_COMMITS));
    finish_run();
  endtask

  // ==========================================================================
  // commit_enable
  // ==========================================================================

  // Search space 1 starts with ENABLE 0 while one-beat subframes of search
  // space 0 hold the stream, so its beats are discarded. The pending set
  // enables it, and the commit loads that set at once. The last beat of
  // search space 1 before the write is taken just before the write starts,
  // while the input buffer is full. No beat of search space 1 taken before
  // the write may give a boundary, and the subframes after the write must.
  localparam int ENABLE_BEATS = 24;

  task automatic run_commit_enable();
    realtime start;
    int      last_old_tag;
    int      from;
    int      held;
    int      during;
    int      old_beats;
    int      start_beats;
    int      waited;
    int      last_tag[2];

    make_fill();
    bring_up();
    configure_spaces(2'b01);
    commit();
    apb_poll(STATUS, 32'h2, 32'h2);
    apb_write(SS_CFG1, space_word(1'b1));

    expect_spaces = 2'b01;
    push_fill(0);
    feeding = 1'b1;
    fork
      feed_stream();
    join_none
    wait_beats(0, 0, 12);
    while (cycle < first_beat_cycle[0][0] + FIRST_COMMIT)
      @(posedge clk_vit);

    // last beat of search space 1 before the write
    feed_spaces  = 2'b01;
    last_old_tag = next_tag[1];
    push_single(1);
    wait_beats(1, last_old_tag, 1);
    @(negedge pclk);
    start       = $realtime;
    start_beats = beat_edge.size();
    from        = start_beats > 4 ? start_beats - 4 : 0;
    old_beats   = 0;
    for (int n = 0; n < start_beats; n++)
      if (beat_space[n] == 1)
        old_beats++;
    if (beat_space[start_beats - 1] != 1 || s_llr_tready !== 1'b0
        || u_score.awaiting_count < 4 || old_beats < 2)
      fail($sformatf("the write starts with s_llr_tready %b, %0d boundaries open or buffered, %0d beats of ss1 taken and the last beat taken of ss%0d, so beat 0 of ss1 tag %0d need not be in the input buffer",
                     s_llr_tready, u_score.awaiting_count, old_beats,
                     beat_space[start_beats - 1], last_old_tag));

    write_done  = 0.0;
    write_watch = 1'b1;
    fork
      u_apb.write(CTRL, 32'h1, 1'b0);
    join_none
    held = 0;
    while (write_done == 0.0 && held < HOLD_LIMIT_PCLK) begin
      @(posedge pclk);
      held++;
    end
    if (write_done == 0.0) begin
      fail($sformatf("the CTRL write that enables ss1 is still held %0d pclk cycles after it started",
                     HOLD_LIMIT_PCLK));
      finish_run();
    end
    while (u_apb.busy)
      @(posedge clk_vit);
    write_watch = 1'b0;
    during = 0;
    for (int n = from; n < beat_edge.size(); n++)
      if (beat_edge[n] > start && beat_edge[n] < write_done)
        during++;
    $display("run commit_enable: %0d beats of ss1 (tags 0 to %0d) taken before the write, which started on clk_vit edge %0d and was held %0d wait states, %0d beats of ss0 taken during it",
             old_beats, last_old_tag, cycle, u_apb.last_waits, during);

    // Search space 1 from here on decodes
    push_fill(1);
    expect_spaces = 2'b11;
    feed_spaces   = 2'b11;
    waited = 0;
    while (beat_edge.size() < start_beats + 12 + ENABLE_BEATS && waited < EOB_TIMEOUT) begin
      @(posedge clk_vit);
      waited++;
    end
    if (beat_edge.size() < start_beats + 12 + ENABLE_BEATS)
      fail($sformatf("s_llr took %0d beats within %0d clk_vit cycles after the write that enabled ss1",
                     beat_edge.size() - start_beats, EOB_TIMEOUT));
    feeding = 1'b0;
    repeat (2) @(posedge clk_vit);
    last_tag = '{next_tag[0] - 1, next_tag[1] - 1};
    wait_boundary(0, last_tag[0]);
    wait_boundary(1, last_tag[1]);
    repeat (200) @(posedge clk_vit);

    for (int tag = 0; tag <= last_old_tag; tag++)
      if (u_score.is_closed(1, tag))
        fail($sformatf("EOB record %016h for ss1 tag %0d, whose beat the port took before the commit that enabled ss1 started; a search space with ENABLE 0 takes a committed set at the commit itself, and beats taken before it are discarded (Interface Specification, sections 4.3 and 6.2)",
                       eob_record[1][tag], tag));
    $display("run commit_enable: ss1 tags %0d to %0d taken after the write, %0d EOB records of ss1",
             last_old_tag + 1, last_tag[1], u_score.closed[1].sum() with (int'(item)));
    finish_run();
  endtask


  // ==========================================================================
  // Run
  // ==========================================================================

  task automatic finish_run();
    if (test_name != "core_reset_apb")
      u_score.final_check();
    $display("run %s: %0d clk_vit cycles, %0d beats, %0d records", test_name, cycle,
             u_source.accepted, u_sink.received);
    errors += u_apb.errors + u_sink.errors + u_score.errors + u_source.errors;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    if ($test$plusargs("verbose"))
      u_score.verbose = 1'b1;
    case (test_name)
      "take_point":     run_take_point();
      "core_reset_apb": run_core_reset_apb();
      "queued_adds":    run_queued_adds();
      "commit_hold":    run_commit_hold();
      "commit_enable":  run_commit_enable();
      default: begin
        fail($sformatf("unknown test '%s'", test_name));
        finish_run();
      end
    endcase
  end

  // Watchdog
  initial begin
    #(WATCHDOG_NS);
    $display("BENCH FAIL watchdog at %0t, %0d clk_vit cycles", $time, cycle);
    $finish;
  end

endmodule
