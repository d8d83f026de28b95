# ============================================================================
# eco_clock_tree.tcl  Root buffer and gate feeds on the routed top
# ============================================================================
# Sourced by eco.tcl in a round of its own. The root mux (sg13g2_mux2_2)
# drove about 340 fF of branch wire at 1.1 ns of slew, and the tree builder
# fed both clock gates from a leaf of its clk_vit tree 450 um south of the
# clock centre and back, so the gates were clocked 2.7 ns after the pin. A
# buffer beside the mux now drives its loads and both gates directly, and
# each gate drives a buffer beside it in place of its long output wire.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
source $::env(CLOCK_CHAINS_TCL)

set ::row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]

# One buffer of the trunk's kind a row below the cell that drives the net,
# ahead of the given loads. The new net keeps the old one's rule.
proc buffer_beside {driver net loads name} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$driver getLocation] x y
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu - $::row_height}]]
  set buffer [insert_buffer -buffer_cell $::env(CLOCK_TRUNK_BUFFER) -load_pins $loads \
    -location $location -buffer_name $name -net_name $name]
  set inst [sta::sta_to_db_inst $buffer]
  set output [[$inst findITerm X] getNet]
  $output setSigType CLOCK
  if {[$net getNonDefaultRule] ne "NULL"} {
    $output setNonDefaultRule [$net getNonDefaultRule]
  }
  return $output
}

# ============================================================================
# Root buffer
# ============================================================================

set mux      [$block findInst u_clk_rst.u_vit_mux.u_cell]
set root_net [[$mux findITerm X] getNet]
set loads    [get_pins -of_objects [get_nets [$root_net getName]] -filter "direction == input"]
set root     [buffer_beside $mux $root_net $loads clock_root]
utl::info FLW 160 "Root buffer drives [llength $loads] loads of [$root_net getName]."

# ============================================================================
# Gate feeds and gate outputs
# ============================================================================

foreach name {u_clk_rst.u_acc_gate.u_cell u_clk_rst.u_fe_gate.u_cell} tag {clock_gate_acc clock_gate_fe} {
  set gate  [$block findInst $name]
  set clock [$gate findITerm CLK]
  utl::info FLW 161 "[$gate getName] clocked from [[$clock getNet] getName], now from [$root getName]."
  $clock disconnect
  $clock connect $root

  set output [[$gate findITerm GCLK] getNet]
  set loads  [get_pins -of_objects [get_nets [$output getName]] -filter "direction == input"]
  buffer_beside $gate $output $loads $tag
}
