# ============================================================================
# balance_clock.tcl  Lane clock branches and delays that align every branch
# ============================================================================
# The lane clock pins get their own placed branches from the root mux. The
# tree builder balances each clock net on its own, so the clk_acc and
# clk_fe trees, the top's own clk_vit registers and the lane branches come
# out at different arrivals. Each group is delayed here by buffers at its
# root until its arrival meets the latest group's. A lane's arrival counts
# at its registers, that is at its clock pin plus the lane's own insertion
# delay (max_clock_tree_path in the lane's slow Liberty view).

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

source $::env(CLOCK_CHAINS_TCL)

# ============================================================================
# Lane branches
# ============================================================================
# From the root mux output up or down the spine to the feed strip, then
# along the strip to the lane's clock pin, with the trunks' buffer and rule.

set root_cell [$block findInst u_clk_rst.u_vit_mux.u_cell]
set root_net  [[$root_cell findITerm X] getNet]
lassign [$root_cell getLocation] root_x root_y
set root_x [microns $root_x]
set root_y [microns $root_y]
set trunk_master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_BUFFER)]
set trunk_rule   [$block findNonDefaultRule clock_trunk]

foreach name {u_lane0 u_lane1 u_lane2 u_lane3} {
  set pin   [[$block findInst $name] findITerm clk_vit]
  set box   [$pin getBBox]
  set pin_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set pin_y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]

  # Ten microns into the feed strip, clear of the lane edge
  set strip_y [expr {$pin_y > $root_y ? $pin_y + 10.0 : $pin_y - 10.0}]
  set points  [path_points $root_x $root_y $pin_x $strip_y y $::env(CLOCK_TRUNK_STEP)]
  set count   [build_chain clock_branch_$name $root_net [list $pin] $points $trunk_master $trunk_rule]
  utl::info FLW 146 "Branch to $name: $count buffers."
}

# Arrivals are read with test_mode at 0, so tclk does not mix in.
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement

# Alignment of every group with the latest, each tree at its gate output
set ::clock_align_prefix clock_delay
set ::clock_align_sinks  0
source $::env(CLOCK_ALIGN_TCL)
