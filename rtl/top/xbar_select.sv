// ============================================================================
// xbar_select.sv  One bank's link in the four lane chains
// ============================================================================

module xbar_select (
  input  logic [59:0]       bank_data,
  input  logic              bank_valid,
  input  logic [1:0]        bank_lane,
  input  logic [3:0][59:0]  chain_data_in,
  input  logic [3:0]        chain_valid_in,
  output logic [3:0][59:0]  chain_data_out,
  output logic [3:0]        chain_valid_out
);

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic served;
      served                = bank_valid & (bank_lane == 2'(lane));
      chain_data_out[lane]  = chain_data_in[lane] | (bank_data & {60{served}});
      chain_valid_out[lane] = chain_valid_in[lane] | served;
    end
  end

endmodule
