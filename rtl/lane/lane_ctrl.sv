// ============================================================================
// lane_ctrl.sv  Candidate sequencing, abort and result register
// ============================================================================

module lane_ctrl (
  input  logic        clk_vit,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        acc_phase,
  input  logic        ld_valid,
  input  logic [1:0]  ld_kind,
  input  logic        beat_fresh,
  input  logic        beat_valid,
  input  logic [1:0]  beat_kind,
  input  logic [63:0] beat_data,
  output logic [5:0]  code_length,
  output logic [2:0]  agg_code,
  output logic [63:0] rnti,
  output logic [3:0]  rnti_enable,
  output logic        load_start,
  output logic        load_window,
  output logic        load_valid,
  input  logic        load_busy,
  input  logic [20:0] magnitude,
  output logic        decode_start,
  input  logic        decode_done,
  output logic        trace_start,
  input  logic        trace_done,
  output logic        flush,
  input  logic [31:0] payload,
  input  logic        match,
  input  logic [1:0]  match_index,
  output logic        res_valid,
  output logic [35:0] res_data,
  output logic        lane_idle
);

  localparam logic [1:0] KIND_DATA   = 2'd0;
  localparam logic [1:0] KIND_HEADER = 2'd1;
  localparam logic [1:0] KIND_RNTI   = 2'd2;
  localparam logic [1:0] KIND_ABORT  = 2'd3;

  localparam logic [1:0] STATUS_FAIL  = 2'd0;
  localparam logic [1:0] STATUS_MATCH = 2'd1;
  localparam logic [1:0] STATUS_SKIP  = 2'd2;
  localparam logic [1:0] STATUS_ABORT = 2'd3;

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    DRAIN,
    DECODE,
    TRACE,
    CHECK,
    RESULT
  } state_t;

  state_t      state;
  logic [20:0] threshold;
  logic [8:0]  beats_left;
  logic [1:0]  status;
  logic        fresh;
  logic        take_header;
  logic        take_rnti;
  logic        take_abort;
  logic        skip;

  // --------------------------------------------------------------------------
  // Beat decode
  // --------------------------------------------------------------------------

  // lane_idle fell on the edge that sampled the header, so a fresh header
  // seen while still in IDLE with lane_idle low is the accepted one.
  assign fresh       = beat_fresh & beat_valid;
  assign take_header = fresh && beat_kind == KIND_HEADER && state == IDLE && !lane_idle;
  assign take_rnti   = fresh && beat_kind == KIND_RNTI && state == LOAD;
  assign load_valid  = fresh && beat_kind == KIND_DATA && state == LOAD;
  assign take_abort  = fresh && beat_kind == KIND_ABORT && state != IDLE;

  assign load_start   = take_header;
  assign skip         = magnitude < threshold;
  assign decode_start = state == DRAIN && !load_busy && !skip;
  assign trace_start  = state == DECODE && decode_done;
  assign flush        = take_abort;

  // --------------------------------------------------------------------------
  // Candidate header and RNTIs
  // --------------------------------------------------------------------------

  function automatic logic [8:0] last_beat(input logic [2:0] code);
    case (code)
      3'd0:    return 9'd11;
      3'd1:    return 9'd23;
      3'd2:    return 9'd47;
      3'd3:    return 9'd95;
      3'd4:    return 9'd191;
      default: return 9'd287;
    endcase
  endfunction

  // Header and RNTI clocks
  logic header_clk;
  logic rnti_clk;

  clock_gate u_header_gate (
    .clk         (clk_vit),
    .enable      (take_header),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  clock_gate u_rnti_gate (
    .clk         (clk_vit),
    .enable      (take_rnti),
    .test_enable (scan_en),
    .gated_clk   (rnti_clk)
  );

  always_ff @(posedge header_clk or negedge rst_n) begin
    if (!rst_n) begin
      code_length <= '0;
      agg_code    <= '0;
      threshold   <= '0;
      rnti_enable <= '0;
    end else begin
      code_length <= beat_data[5:0];
      agg_code    <= beat_data[8:6];
      threshold   <= beat_data[29:9];
      rnti_enable <= beat_data[33:30];
    end
  end

  always_ff @(posedge rnti_clk or negedge rst_n) begin
    if (!rst_n) begin
      rnti <= '0;
    end else begin
      rnti <= beat_data;
    end
  end

  // --------------------------------------------------------------------------
  // Sequencing
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_vit or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      beats_left  <= '0;
      status      <= STATUS_FAIL;
      load_window <= 1'b0;
    end else if (take_abort) begin
      state       <= RESULT;
      status      <= STATUS_ABORT;
      load_window <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (take_header) begin
            state       <= LOAD;
            beats_left  <= last_beat(beat_data[8:6]);
            load_window <= 1'b1;
          end
        end
        LOAD: begin
          if (load_valid) begin
            beats_left <= beats_left - 9'd1;
            if (beats_left == 9'd0) begin
              state <= DRAIN;
            end
          end
        end
        DRAIN: begin
          if (!load_busy) begin
            load_window <= 1'b0;
            if (skip) begin
              state  <= RESULT;
              status <= STATUS_SKIP;
            end else begin
              state <= DECODE;
            end
          end
        end
        DECODE: begin
          if (decode_done) begin
            state <= TRACE;
          end
        end
        TRACE: begin
          if (trace_done) begin
            state <= CHECK;
          end
        end
        CHECK: begin
          state  <= RESULT;
          status <= match ? STATUS_MATCH : STATUS_FAIL;
        end
        // RESULT
        default: begin
          if (acc_phase) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Result register
  // --------------------------------------------------------------------------

  // Changes only on the edges that acc_phase marks. The result leaves on the
  // first such edge in RESULT and stays valid for exactly one clk_acc cycle.
  // A header is accepted on the edge that samples it when the lane is idle.
  always_ff @(posedge clk_vit or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_data  <= '0;
      lane_idle <= 1'b1;
    end else if (acc_phase) begin
      if (state == RESULT) begin
        res_valid <= 1'b1;
        res_data  <= {status,
                      status == STATUS_MATCH ? match_index : 2'd0,
                      status[1] ? 32'd0 : payload};
        lane_idle <= 1'b1;
      end else begin
        res_valid <= 1'b0;
        if (lane_idle && ld_valid && ld_kind == KIND_HEADER) begin
          lane_idle <= 1'b0;
        end
      end
    end
  end

endmodule
