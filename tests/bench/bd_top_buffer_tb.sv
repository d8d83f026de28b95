// ============================================================================
// bd_top_buffer_tb.sv  Lane buffer entries and decode aborts at bd_top
// ============================================================================

module bd_top_buffer_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real PCLK_HALF    = 12.5;
  localparam real PCLK_OFFSET  = 3.3719;
  localparam int  POLL_LIMIT   = 400;
  localparam int  SYNC_TIMEOUT = 40000;
  localparam int  ABORT_LIMIT  = 150;
  localparam real WATCHDOG_NS  = 1_000_000.0;

  // Every subframe carries six ECCEs, so every word that a candidate reads
  // is written in the first subframe of each window.
  localparam int ECCES   = 6;
  localparam int WINDOW  = 8;
  localparam int WINDOWS = 6;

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
  string test_name = "buffer";

  task automatic fail(input string text);
    errors++;
    if (errors <= 20)
      $display("BENCH FAIL %0t bench: %s", $time, text);
  endtask

  // ==========================================================================
  // Windows
  // ==========================================================================

  // Search space 0 alone with Rmax 8 and one candidate on each level. Every
  // boundary at a tag 7 mod 8 queues banks 0 to 3 in order, so bank b feeds
  // lane b. Each window holds one DCI in its last subframe, at ECCEs that
  // only the candidate of its own level reads, and zeros elsewhere, which
  // every threshold skips.
  //
  //   level  ECCEs  L  K   lane  threshold product
  //   0      4      1  17  0     4
  //   1      0-1    2  48  1     2
  //   2      2-3    2  48  2     2
  //   3      4-5    2  48  3     2
  //
  // At L = 2 and K = 48 every code bit is sent once, and bank i of the
  // mother-code buffer holds transmitted bit 48i + x in its entry x. The
  // windows are listed below.
  //
  //   window  level  checks
  //   0, 1    1      transmitted bit 92 (entry 44 of stream 1) is 0 in one
  //                  DCI and 1 in the other; bit 142 at full scale with the
  //                  opposite sign of bit 100 (entry 4 of stream 2)
  //   2, 3    2      transmitted bit 89 (entry 41 of stream 1) is 0 in one
  //                  DCI and 1 in the other
  //   4       0      the K = 17 DCI matches while lane 3 decodes the same
  //                  sums as a K = 48 candidate, so lane 3 must be aborted
  //                  in its trellis
  //   5       3      bit 103 at full scale with the opposite sign of bit
  //                  106 (entries 7 and 10 of stream 2)
  //
  // An entry that takes the value of another entry then holds a strong
  // wrong value. An entry that misses its write keeps its power-up value,
  // which is too weak to change the decode when it is -1.
  typedef struct {
    int          level;
    int          start;
    int          length;
    int          code_length;
    logic [31:0] payload;
    int          full_scale;
    logic [1727:0] bits;
  } dci_t;

  localparam logic [15:0] RNTI = 16'h3a5c;

  dci_t dcis[WINDOWS];

  function automatic int agg_code(input int length);
    return (length == 1) ? 0 : (length == 2) ? 1 : (length == 4) ? 2 : (length == 8) ? 3 :
           (length == 16) ? 4 : 5;
  endfunction

  // Looks for a payload whose transmitted bits meet the window's rule
  function automatic logic rule_met(input int window, input logic [1727:0] bits);
    case (window)
      0:       return bits[92] == 1'b0 && bits[142] != bits[100];
      1:       return bits[92] == 1'b1 && bits[142] != bits[100];
      2:       return bits[89] == 1'b0;
      3:       return bits[89] == 1'b1;
      5:       return bits[103] != bits[106];
      default: return 1'b1;
    endcase
  endfunction

  task automatic choose_dcis();
    int          levels[WINDOWS]     = '{1, 1, 2, 2, 0, 3};
    int          starts[4]           = '{4, 0, 2, 4};
    int          full_scales[WINDOWS] = '{142, 142, -1, -1, -1, 103};
    logic [31:0] payload;
    logic [1727:0] bits;
    int          tries;

    foreach (dcis[window]) begin
      dcis[window].level       = levels[window];
      dcis[window].start       = starts[levels[window]];
      dcis[window].length      = (levels[window] == 0) ? 1 : 2;
      dcis[window].code_length = (levels[window] == 0) ? 17 : 48;
      dcis[window].full_scale  = full_scales[window];
      payload = 32'h9d2c_5681 ^ (32'(window) << 8);
      if (levels[window] == 0)
        payload = 32'h8000_0000;
      tries = 0;
      do begin
        bits = u_encoder.encode(dcis[window].code_length, dcis[window].length, payload, RNTI);
        if (!rule_met(window, bits))
          payload = payload * 32'd1_664_525 + 32'd1_013_904_223;
        tries++;
      end while (!rule_met(window, bits) && tries < 200);
      if (!rule_met(window, bits))
        fail($sformatf("no payload meets the rule of window %0d", window));
      dcis[window].payload = payload;
      dcis[window].bits    = bits;
    end
  endtask

  function automatic logic [63:0] dci_record(input dci_t dci, input int tag);
    logic [63:0] record;
    int          payload_bits;
    payload_bits  = dci.code_length - 16;
    record        = '0;
    record[31:0]  = dci.payload & ~((32'h1 << (32 - payload_bits)) - 32'h1);
    record[36:35] = 2'(dci.level);
    record[41:37] = 5'(dci.start);
    record[44:42] = 3'(agg_code(dci.length));
    record[58:48] = 11'(tag);
    return record;
  endfunction

  function automatic int levels_ending(input int tag);
    return 1 + ((tag % 2 == 1) ? 1 : 0) + ((tag % 4 == 3) ? 1 : 0) + ((tag % 8 == 7) ? 1 : 0);
  endfunction

  // One subframe, with the DCI's bits at its ECCEs if present
  task automatic send_subframe(input int tag, input dci_t dci, input logic present);
    logic [47:0] beat;
    logic [5:0]  llr;
    int          offset;
    for (int n = 0; n < 12 * ECCES; n++) begin
      beat = '0;
      for (int i = 0; i < 6; i++) begin
        llr    = 6'h0;
        offset = 6 * (n - 12 * dci.start) + i;
        if (present && offset >= 0 && offset < 72 * dci.length) begin
          if (offset == dci.full_scale)
            llr = dci.bits[offset] ? 6'h21 : 6'h1f;
          else
            llr = dci.bits[offset] ? 6'h3f : 6'h01;
        end
        beat[6 * i +: 6] = llr;
      end
      beat[36]    = 1'b0;
      beat[47:37] = 11'(tag);
      u_source.push(beat, n == 12 * ECCES - 1);
    end
  endtask

  task automatic expect_boundaries();
    int minimum[3];
    int maximum[3];
    int queued;
    for (int tag = 0; tag < WINDOW * WINDOWS; tag++) begin
      queued = levels_ending(tag);
      if (tag % WINDOW == WINDOW - 1) begin
        minimum = '{1, 0, 0};
        maximum = '{queued, queued - 1, queued - 1};
      end else begin
        minimum = '{0, queued, 0};
        maximum = minimum;
      end
      u_score.expect_eob(0, tag, 1, queued, minimum, maximum);
    end
    foreach (dcis[window]) begin
      u_score.expect_group(0, 1, 1);
      u_score.allow(dci_record(dcis[window], WINDOW * window + WINDOW - 1));
    end
  endtask

  // ==========================================================================
  // APB
  // ==========================================================================

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge pclk);
    u_apb.write(address, data, 1'b0);
  endtask

  task automatic apb_poll(input logic [11:0] address, input logic [31:0] mask,
                          input logic [31:0] value);
    logic [31:0] data;
    int          reads;
    reads = 0;
    do begin
      @(negedge pclk);
      u_apb.read_value(address, data);
      reads++;
    end while ((data & mask) != value && reads < POLL_LIMIT);
    if ((data & mask) != value) begin
      fail($sformatf("poll of 0x%03h: 0x%08h after %0d reads, waiting for 0x%08h under 0x%08h",
                     address, data, reads, value, mask));
      finish_run();
    end
  endtask

  task automatic write_cand(input int level, input int start, input int length,
                            input int size_select);
    apb_write(12'(12'h100 + 12'h20 * level),
              32'(1 + (agg_code(length) << 1) + (start << 4) + (size_select << 9)));
  endtask

  // Rmax 8 with SIZE0 32 and SIZE1 1 on search space 0, one RNTI
  task automatic configure();
    apb_write(12'h008, 32'h0);
    apb_write(12'h010, 32'h8001_2003);
    apb_write(12'h020, {15'd0, 1'b1, RNTI});
    apb_write(12'h030, 32'd4);
    apb_write(12'h034, 32'd1);
    apb_write(12'h038, 32'd1);
    apb_write(12'h03c, 32'd1);
    write_cand(0, 4, 1, 1);
    write_cand(1, 0, 2, 0);
    write_cand(2, 2, 2, 0);
    write_cand(3, 4, 2, 0);
    apb_write(12'h000, 32'h1);
    apb_poll(12'h004, 32'h2, 32'h2);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  task automatic wait_boundary(input int tag);
    int waited;
    waited = 0;
    while (!u_score.is_closed(0, tag) && waited < SYNC_TIMEOUT) begin
      @(posedge clk_vit);
      waited++;
    end
    if (!u_score.is_closed(0, tag)) begin
      fail($sformatf("no EOB record for ss0 tag %0d within %0d cycles", tag, SYNC_TIMEOUT));
      finish_run();
    end
  endtask

  // The boundary of window 4 closes once lane 3 has answered its abort
  task automatic check_abort();
    int tag;
    int latency;
    tag = 4 * WINDOW + WINDOW - 1;
    if (!u_score.closed[0][tag] || u_score.dci_cycle[0][tag] == 0) begin
      fail($sformatf("no DCI and EOB record of ss0 tag %0d for the abort check", tag));
      return;
    end
    latency = u_score.closed_cycle[0][tag] - u_score.dci_cycle[0][tag];
    $display("run %s: EOB of ss0 tag %0d %0d clk_vit cycles after its DCI record", test_name, tag, latency);
    if (latency > ABORT_LIMIT)
      fail($sformatf("EOB of ss0 tag %0d came %0d clk_vit cycles after the DCI record that retired it; the aborted lane should end within %0d",
                     tag, latency, ABORT_LIMIT));
  endtask

  task automatic finish_run();
    u_score.final_check();
    check_abort();
    if (u_source.quiet_edges == 0)
      fail("the full-rate check never ran");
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
    dci_t idle;

    void'($value$plusargs("test=%s", test_name));
    if (test_name != "buffer")
      fail($sformatf("unknown test %s", test_name));
    if ($test$plusargs("verbose"))
      u_score.verbose = 1'b1;
    choose_dcis();
    expect_boundaries();
    idle            = dcis[0];
    idle.full_scale = -1;

    // both resets, released apart
    #1;
    rst_n   = 1'b0;
    presetn = 1'b0;
    repeat (10) @(negedge clk_vit);
    @(negedge pclk);
    presetn = 1'b1;
    repeat (3) @(negedge clk_vit);
    rst_n = 1'b1;

    apb_poll(12'h004, 32'h1, 32'h0);
    u_phase.send();
    apb_poll(12'h004, 32'h4, 32'h4);
    configure();

    for (int tag = 0; tag < WINDOW * WINDOWS; tag++) begin
      if (tag % WINDOW == WINDOW - 1)
        send_subframe(tag, dcis[tag / WINDOW], 1'b1);
      else
        send_subframe(tag, idle, 1'b0);
      wait_boundary(tag);
    end

    repeat (2000) @(posedge clk_vit);
    finish_run();
  end

  // Watchdog
  initial begin
    #(WATCHDOG_NS);
    $display("BENCH FAIL watchdog at %0t, %0d clk_vit cycles", $time, cycle);
    $finish;
  end

endmodule
