// ============================================================================
// unit_area_cells.sv  Kit cells read as black boxes by unit_area.sh
// ============================================================================

(* blackbox *)
module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  CLK,
  input  SCE
);
endmodule

(* blackbox *)
module sg13g2_mux2_2 (
  output X,
  input  A0,
  input  A1,
  input  S
);
endmodule
