// ============================================================================
// bd_lane.sv  Decode lane partition
// ============================================================================

module bd_lane #(
  parameter int N_BFLY = 16
) (
  input  logic        clk_vit,
  input  logic        rst_n,
  input  logic        acc_phase,
  input  logic        ld_valid,
  input  logic [1:0]  ld_kind,
  input  logic [63:0] ld_data,
  output logic        res_valid,
  output logic [35:0] res_data,
  output logic        lane_idle,
  // Scan chains are stitched by the flow
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out
);

  assign scan_out = 4'd0;

  // --------------------------------------------------------------------------
  // Lane input register
  // --------------------------------------------------------------------------

  logic        beat_fresh;
  logic        beat_valid;
  logic [1:0]  beat_kind;
  logic [63:0] beat_data;

  always_ff @(posedge clk_vit or negedge rst_n) begin
    if (!rst_n) begin
      beat_fresh <= 1'b0;
      beat_valid <= 1'b0;
      beat_kind  <= '0;
    end else begin
      beat_fresh <= acc_phase;
      if (acc_phase) begin
        beat_valid <= ld_valid;
        beat_kind  <= ld_kind;
      end
    end
  end

  always_ff @(posedge clk_vit) begin
    if (acc_phase) begin
      beat_data <= ld_data;
    end
  end

  // --------------------------------------------------------------------------
  // Units
  // --------------------------------------------------------------------------

  logic [5:0]  code_length;
  logic [2:0]  agg_code;
  logic [63:0] rnti;
  logic [3:0]  rnti_enable;
  logic        load_start;
  logic        load_window;
  logic        load_valid;
  logic        load_busy;
  logic [20:0] magnitude;
  logic        decode_start;
  logic        decode_done;
  logic        trace_start;
  logic        trace_done;
  logic        flush;
  logic [5:0]  read_bit;
  logic [7:0]  soft0;
  logic [7:0]  soft1;
  logic [7:0]  soft2;
  logic        write_valid;
  logic [7:0]  write_addr;
  logic [63:0] write_word;
  logic        read_valid;
  logic [7:0]  read_addr;
  logic [63:0] read_word;
  logic        bit_valid;
  logic        bit_value;
  logic [31:0] payload;
  logic        match;
  logic [1:0]  match_index;

  lane_ctrl u_ctrl (
    .clk_vit      (clk_vit),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .acc_phase    (acc_phase),
    .ld_valid     (ld_valid),
    .ld_kind      (ld_kind),
    .beat_fresh   (beat_fresh),
    .beat_valid   (beat_valid),
    .beat_kind    (beat_kind),
    .beat_data    (beat_data),
    .code_length  (code_length),
    .agg_code     (agg_code),
    .rnti         (rnti),
    .rnti_enable  (rnti_enable),
    .load_start   (load_start),
    .load_window  (load_window),
    .load_valid   (load_valid),
    .load_busy    (load_busy),
    .magnitude    (magnitude),
    .decode_start (decode_start),
    .decode_done  (decode_done),
    .trace_start  (trace_start),
    .trace_done   (trace_done),
    .flush        (flush),
    .payload      (payload),
    .match        (match),
    .match_index  (match_index),
    .res_valid    (res_valid),
    .res_data     (res_data),
    .lane_idle    (lane_idle)
  );

  derm u_derm (
    .clk_vit     (clk_vit),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .load_start  (load_start),
    .load_window (load_window),
    .code_length (code_length),
    .agg_code    (agg_code),
    .load_valid  (load_valid),
    .load_sums   (beat_data[59:0]),
    .load_busy   (load_busy),
    .magnitude   (magnitude),
    .read_bit    (read_bit),
    .soft0       (soft0),
    .soft1       (soft1),
    .soft2       (soft2)
  );

  acs #(
    .N_BFLY (N_BFLY)
  ) u_acs (
    .clk_vit      (clk_vit),
    .rst_n        (rst_n),
    .decode_start (decode_start),
    .flush        (flush),
    .code_length  (code_length),
    .read_bit     (read_bit),
    .soft0        (soft0),
    .soft1        (soft1),
    .soft2        (soft2),
    .write_valid  (write_valid),
    .write_addr   (write_addr),
    .write_word   (write_word),
    .decode_done  (decode_done)
  );

  surv u_surv (
    .clk_vit     (clk_vit),
    .write_valid (write_valid),
    .write_addr  (write_addr),
    .write_word  (write_word),
    .read_valid  (read_valid),
    .read_addr   (read_addr),
    .read_word   (read_word)
  );

  traceback u_traceback (
    .clk_vit     (clk_vit),
    .rst_n       (rst_n),
    .trace_start (trace_start),
    .flush       (flush),
    .code_length (code_length),
    .read_valid  (read_valid),
    .read_addr   (read_addr),
    .read_word   (read_word),
    .bit_valid   (bit_valid),
    .bit_value   (bit_value),
    .trace_done  (trace_done)
  );

  crc_check u_crc (
    .clk_vit     (clk_vit),
    .rst_n       (rst_n),
    .check_start (trace_start),
    .bit_valid   (bit_valid),
    .bit_value   (bit_value),
    .rnti        (rnti),
    .rnti_enable (rnti_enable),
    .payload     (payload),
    .match       (match),
    .match_index (match_index)
  );

  // --------------------------------------------------------------------------
  // acc_phase rules
  // --------------------------------------------------------------------------

  // Simulation checks. The copies below feed only the assertions, so
  // synthesis drops them. An edge is checked only when no reset has been
  // seen since the edge before it. A random power-up state could arm the
  // checks before the first reset, so they wait for a reset to be seen.
  // check_armed itself starts random and nothing clears it before the first
  // clk_vit edge unless rst_n falls first, so the checks also require
  // reset_seen, which that same fall of rst_n sets.
  logic        reset_seen;
  logic        check_armed;
  logic        check_phase;
  logic [66:0] check_beat;
  logic [37:0] check_result;

  initial reset_seen = 1'b0;

  always @(negedge rst_n) begin
    reset_seen <= 1'b1;
  end

  always_ff @(posedge clk_vit or negedge rst_n) begin
    if (!rst_n) begin
      check_armed <= 1'b0;
    end else begin
      check_armed <= reset_seen;
    end
  end

  always @(posedge clk_vit) begin
    check_phase  <= acc_phase;
    check_beat   <= {beat_valid, beat_kind, beat_data};
    check_result <= {res_valid, res_data, lane_idle};
    if (reset_seen && check_armed && !check_phase) begin
      assert ({beat_valid, beat_kind, beat_data} === check_beat)
        else $error("bd_lane: input register loaded on an edge without acc_phase");
      assert ({res_valid, res_data, lane_idle} === check_result)
        else $error("bd_lane: res_valid, res_data or lane_idle changed on an edge without acc_phase");
    end
    if (reset_seen && check_armed && check_phase && check_result[37]) begin
      assert (!res_valid)
        else $error("bd_lane: res_valid high for more than one clk_acc cycle");
    end
  end

endmodule
