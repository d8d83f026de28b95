// ============================================================================
// xbar.sv  Bank-to-lane buses and lane port registers
// ============================================================================

module xbar (
  input  logic              clk_acc,
  input  logic              rst_n,

  // Bank data registers
  input  logic [7:0][59:0]  bank_data,
  input  logic [7:0]        bank_valid,
  input  logic [7:0][1:0]   bank_lane,

  // Scheduler beats
  input  logic              control_valid,
  input  logic [1:0]        control_lane,
  input  logic [1:0]        control_kind,
  input  logic [63:0]       control_data,
  input  logic [3:0]        lane_abort,

  // Lane ports
  output logic [3:0]        ld_valid,
  output logic [3:0][1:0]   ld_kind,
  output logic [3:0][63:0]  ld_data
);

  localparam logic [1:0] KIND_DATA  = 2'd0;
  localparam logic [1:0] KIND_ABORT = 2'd3;

  // --------------------------------------------------------------------------
  // Lane chains
  // --------------------------------------------------------------------------

  // Every lane bus is an OR chain with one link beside each bank, so the
  // spine carries one bus per lane at any height. Lanes 0 and 1 run north
  // from bank 0 to their port registers, lanes 2 and 3 south from bank 7.
  // north_*[b] enters link b from below and south_*[b + 1] from above.
  logic [8:0][1:0][59:0] north_data;
  logic [8:0][1:0]       north_valid;
  logic [8:0][1:0][59:0] south_data;
  logic [8:0][1:0]       south_valid;
  logic [3:0][59:0]      bus_data;
  logic [3:0]            bus_valid;

  assign north_data[0]  = '0;
  assign north_valid[0] = '0;
  assign south_data[8]  = '0;
  assign south_valid[8] = '0;

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    xbar_select u_select (
      .bank_data       (bank_data[bank]),
      .bank_valid      (bank_valid[bank]),
      .bank_lane       (bank_lane[bank]),
      .chain_data_in   ({south_data[bank + 1], north_data[bank]}),
      .chain_valid_in  ({south_valid[bank + 1], north_valid[bank]}),
      .chain_data_out  ({south_data[bank], north_data[bank + 1]}),
      .chain_valid_out ({south_valid[bank], north_valid[bank + 1]})
    );
  end

  assign bus_data  = {south_data[0], north_data[8]};
  assign bus_valid = {south_valid[0], north_valid[8]};

  // --------------------------------------------------------------------------
  // Lane port registers
  // --------------------------------------------------------------------------

  // An abort beat overrides a data word of the same cycle, which the bank
  // then drops from its pipeline. The data register loads on every cycle and
  // carries meaning only with ld_valid.
  always_ff @(posedge clk_acc or negedge rst_n) begin
    if (!rst_n) begin
      ld_valid <= '0;
      ld_kind  <= '0;
      ld_data  <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        logic control_here;
        control_here   = control_valid & (control_lane == 2'(lane));
        ld_valid[lane] <= lane_abort[lane] | control_here | bus_valid[lane];
        if (lane_abort[lane]) begin
          ld_kind[lane] <= KIND_ABORT;
        end else if (control_here) begin
          ld_kind[lane] <= control_kind;
        end else begin
          ld_kind[lane] <= KIND_DATA;
        end
        if (control_here) begin
          ld_data[lane] <= control_data;
        end else begin
          ld_data[lane] <= {4'h0, bus_data[lane]};
        end
      end
    end
  end

endmodule
