// ============================================================================
// derm_bank.sv  One stream of the mother-code buffer
// ============================================================================

module derm_bank (
  input  logic        clk_vit,
  input  logic        scan_en,
  input  logic        write_valid,
  input  logic [3:0]  write_slot,
  input  logic [2:0]  write_lanes,
  input  logic [35:0] write_data,
  input  logic [3:0]  read_slot,
  output logic [35:0] read_data
);

  logic [15:0][35:0] slot;

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  // Entry x sits in slot x / 3, lane x mod 3. The entries have no reset,
  // because the load writes every entry that the decode reads. Each entry has
  // its own clock gate in place of a hold multiplexer on every bit. A gate
  // for a whole slot would not do, because a half beat that crosses from one
  // stream to the next writes only some lanes of a slot.
  for (genvar index = 0; index < 48; index++) begin : g_entry
    logic        write_entry;
    logic        entry_clk;
    logic [11:0] value;

    assign write_entry = write_valid && write_slot == 4'(index / 3) && write_lanes[index % 3];

    clock_gate u_gate (
      .clk         (clk_vit),
      .enable      (write_entry),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= write_data[12*(index%3) +: 12];
    end

    assign slot[index/3][12*(index%3) +: 12] = value;
  end

  // --------------------------------------------------------------------------
  // Read
  // --------------------------------------------------------------------------

  assign read_data = slot[read_slot];

endmodule
