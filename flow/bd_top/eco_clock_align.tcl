# ============================================================================
# eco_clock_align.tcl  Clock group alignment on extracted parasitics
# ============================================================================
# Sourced by eco.tcl in a round of its own. The tree was aligned on
# placement estimates, and after routing one quarter of the clk_acc tree
# came out 0.55 ns later than the rest (run top_pass5). Here every group is
# measured on the extracted wires, and clk_acc and clk_fe are split into
# subtrees of at most CLOCK_ALIGN_SINKS sinks, and register groups behind
# a clock gate of more than CLOCK_ALIGN_GATE_SINKS sinks into subtrees
# below the gate.

source $::env(CLOCK_CHAINS_TCL)
set ::clock_align_prefix     clock_align
set ::clock_align_sinks      $::env(CLOCK_ALIGN_SINKS)
set ::clock_align_gate_sinks $::env(CLOCK_ALIGN_GATE_SINKS)
source $::env(CLOCK_ALIGN_TCL)
