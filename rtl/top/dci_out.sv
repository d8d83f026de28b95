// ============================================================================
// dci_out.sv  DCI record FIFO and AXI4-Stream master
// ============================================================================

module dci_out (
  input  logic        clk_acc,
  input  logic        clk_fe,
  input  logic        rst_acc_n,
  input  logic        rst_fe_n,
  input  logic        scan_en,
  input  logic        ports_open,
  input  logic        wr_valid,
  input  logic [63:0] wr_data,
  input  logic        wr_last,
  output logic [4:0]  free_count,
  input  logic        m_dci_tready,
  output logic        m_dci_tvalid,
  output logic [63:0] m_dci_tdata,
  output logic        m_dci_tlast
);

  // Each side reads the other's binary pointer directly. Every clk_fe edge
  // is also a clk_acc edge, so a pointer is always seen at its value before
  // the common edge, which only ever understates the entries available.

  logic [4:0]        wr_ptr_q;
  logic [4:0]        rd_ptr_q;
  logic [15:0][64:0] entry_q;
  logic [4:0]        used;

  assign used = wr_ptr_q - rd_ptr_q;

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------

  assign free_count = 5'd16 - used - {4'd0, wr_valid};

  always_ff @(posedge clk_acc or negedge rst_acc_n) begin
    if (!rst_acc_n) begin
      wr_ptr_q <= 5'd0;
    end else if (wr_valid) begin
      wr_ptr_q <= wr_ptr_q + 5'd1;
    end
  end

  // Entries, one gate each
  logic [15:0] entry_write;
  logic [15:0] entry_clk;

  for (genvar entry = 0; entry < 16; entry++) begin : g_entry
    assign entry_write[entry] = wr_valid & (wr_ptr_q[3:0] == 4'(entry));

    clock_gate u_gate (
      .clk         (clk_acc),
      .enable      (entry_write[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[entry])
    );

    always_ff @(posedge entry_clk[entry]) begin
      entry_q[entry] <= {wr_last, wr_data};
    end
  end

  // Dispatch keeps room for every record it can still produce
  always_ff @(posedge clk_acc) begin
    if (rst_acc_n && wr_valid) begin
      assert (used != 5'd16);
    end
  end

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------

  logic        entry_ready;
  logic        out_free;
  logic        fetch;
  logic [64:0] head;

  assign entry_ready = (wr_ptr_q != rd_ptr_q);
  assign out_free    = !m_dci_tvalid | m_dci_tready;
  assign fetch       = out_free & entry_ready & ports_open;
  assign head        = entry_q[rd_ptr_q[3:0]];

  always_ff @(posedge clk_fe or negedge rst_fe_n) begin
    if (!rst_fe_n) begin
      rd_ptr_q     <= 5'd0;
      m_dci_tvalid <= 1'b0;
      m_dci_tdata  <= 64'd0;
      m_dci_tlast  <= 1'b0;
    end else begin
      if (fetch) begin
        rd_ptr_q     <= rd_ptr_q + 5'd1;
        m_dci_tvalid <= 1'b1;
        m_dci_tdata  <= head[63:0];
        m_dci_tlast  <= head[64];
      end else if (m_dci_tready) begin
        m_dci_tvalid <= 1'b0;
      end
    end
  end

endmodule
