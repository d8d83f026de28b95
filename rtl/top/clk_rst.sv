// ============================================================================
// clk_rst.sv  Clock roots, phase counter, gates and reset synchronizers
// ============================================================================

module clk_rst (
  input  logic clk_vit,
  input  logic tclk,
  input  logic pclk,
  input  logic rst_n,
  input  logic presetn,
  input  logic div_sync,
  input  logic test_mode,
  output logic clk_vit_root,
  output logic pclk_root,
  output logic clk_acc,
  output logic clk_fe,
  output logic rst_core_n,
  output logic rst_acc_n,
  output logic rst_fe_n,
  output logic prst_n,
  output logic acc_phase,
  output logic synced
);

  // --------------------------------------------------------------------------
  // Clock roots and reset synchronizers
  // --------------------------------------------------------------------------

  clock_mux u_vit_mux (
    .clk0    (clk_vit),
    .clk1    (tclk),
    .select  (test_mode),
    .clk_out (clk_vit_root)
  );

  clock_mux u_pclk_mux (
    .clk0    (pclk),
    .clk1    (tclk),
    .select  (test_mode),
    .clk_out (pclk_root)
  );

  reset_sync u_rst_sync (
    .clk       (clk_vit_root),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_core_n)
  );

  reset_sync u_prst_sync (
    .clk       (pclk_root),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (prst_n)
  );

  // --------------------------------------------------------------------------
  // Reference and phase counters
  // --------------------------------------------------------------------------

  logic [1:0] ref_q;
  logic [1:0] ref_next;
  logic [1:0] phase_q;
  logic       phase_wait;
  logic       acc_enable;
  logic       fe_enable;

  assign ref_next = div_sync ? 2'd0 : ref_q + 2'd1;

  // Wait at 2 until the next step lands on the reference phase
  assign phase_wait = (phase_q == 2'd2) && (ref_next != 2'd3);

  // The reset value 3 keeps both gates open, so the divided clocks keep
  // running while the core is held in reset and resume at once after it.
  always_ff @(posedge clk_vit_root or negedge rst_core_n) begin
    if (!rst_core_n) begin
      ref_q   <= 2'd3;
      phase_q <= 2'd3;
    end else begin
      ref_q <= ref_next;
      if (!phase_wait) begin
        phase_q <= phase_q + 2'd1;
      end
    end
  end

  assign acc_enable = phase_q[0];
  assign fe_enable  = phase_q[1] & phase_q[0];

  // Phase marker and sync status
  always_ff @(posedge clk_vit_root or negedge rst_core_n) begin
    if (!rst_core_n) begin
      acc_phase <= 1'b1;
      synced    <= 1'b0;
    end else begin
      acc_phase <= acc_enable;
      if (div_sync) begin
        synced <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Divided clocks
  // --------------------------------------------------------------------------

  clock_gate u_acc_gate (
    .clk         (clk_vit_root),
    .enable      (acc_enable),
    .test_enable (test_mode),
    .gated_clk   (clk_acc)
  );

  clock_gate u_fe_gate (
    .clk         (clk_vit_root),
    .enable      (fe_enable),
    .test_enable (test_mode),
    .gated_clk   (clk_fe)
  );

  // --------------------------------------------------------------------------
  // Divided-domain reset release
  // --------------------------------------------------------------------------

  // Each divided domain releases its reset from a register of its own clock,
  // so that the reset tree of that domain is timed from its own clock and
  // only one register per domain is timed from rst_core_n. Both gates are
  // open while the core is in reset, so both registers release on the first
  // clk_vit edge after rst_core_n and their domains on their next edge.
  logic acc_release_q;
  logic fe_release_q;

  always_ff @(posedge clk_acc or negedge rst_core_n) begin
    if (!rst_core_n) begin
      acc_release_q <= 1'b0;
    end else begin
      acc_release_q <= 1'b1;
    end
  end

  always_ff @(posedge clk_fe or negedge rst_core_n) begin
    if (!rst_core_n) begin
      fe_release_q <= 1'b0;
    end else begin
      fe_release_q <= 1'b1;
    end
  end

  // Held inactive in shift mode, as rst_core_n is
  assign rst_acc_n = acc_release_q | test_mode;
  assign rst_fe_n  = fe_release_q | test_mode;

endmodule
