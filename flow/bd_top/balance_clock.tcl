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

# ============================================================================
# Register group gates
# ============================================================================
# The tree builder hangs a register group's clock gate on a leaf of the
# clk_acc or clk_fe tree, so the registers behind it arrive a gate and a
# subtree later than the rest of their domain (1.5 ns of spread within
# clk_acc in run top_recovery1). Each such gate is fed instead by a branch
# of its own from a buffer beside its domain's clock gate, and is aligned
# as a group of its own (align_clock.tcl).

# The Liberty fanout limit of 8 holds here too: the gates of a domain are
# taken in order of height and split into runs of at most
# CLOCK_GATE_FEED_FANOUT, and each run gets a feed buffer of its own beside
# the domain's clock gate (one feed for 21 clk_acc gates broke the limit
# on global-route parasitics in run top_recovery4).
set feed_master [[ord::get_db] findMaster $::env(CLOCK_GATE_FEED_BUFFER)]

# The cell that drives a clock pin's tree, through buffers and inverters
proc tree_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inputs {}
    foreach term [$driver getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        lappend inputs $term
      }
    }
    if {[llength $inputs] != 1} {
      return [$driver getName]
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

set roots [dict create u_clk_rst.u_acc_gate.u_cell clk_acc u_clk_rst.u_fe_gate.u_cell clk_fe]
set gates [dict create clk_acc {} clk_fe {}]
foreach inst [$block getInsts] {
  if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]] || [string match u_clk_rst.* [$inst getName]]} {
    continue
  }
  set root [tree_root [$inst findITerm CLK]]
  if {![dict exists $roots $root]} {
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend gates [dict get $roots $root] [list $y $x $inst]
}

set gate_count 0
set feed_count 0
foreach clock {clk_acc clk_fe} gate {u_clk_rst.u_acc_gate.u_cell u_clk_rst.u_fe_gate.u_cell} {
  set root [$block findInst $gate]
  lassign [$root getLocation] gate_x gate_y
  set height [[$root getMaster] getHeight]
  set sorted [lsort -integer -index 0 [dict get $gates $clock]]
  set fanout $::env(CLOCK_GATE_FEED_FANOUT)
  for {set first 0} {$first < [llength $sorted]} {incr first $fanout} {
    set run      [expr {$first / $fanout}]
    set feed     [odb::dbInst_create $block $feed_master clock_gate_feed_${clock}_$run]
    set feed_net [odb::dbNet_create $block clock_gate_feed_${clock}_${run}_net]
    $feed_net setSigType CLOCK
    [$feed findITerm A] connect [[$root findITerm GCLK] getNet]
    [$feed findITerm X] connect $feed_net
    $feed setLocation $gate_x [expr {$gate_y + ($run + 1) * $height}]
    $feed setPlacementStatus PLACED
    incr feed_count
    foreach entry [lrange $sorted $first [expr {$first + $fanout - 1}]] {
      lassign $entry y x inst
      set points [path_points [microns $gate_x] [microns $gate_y] [microns $x] [microns $y] y $::env(CLOCK_TRUNK_STEP)]
      set tag    clock_gate_branch_$gate_count
      set count  [build_chain $tag $feed_net [list [$inst findITerm CLK]] $points $trunk_master ""]
      utl::info FLW 158 "Branch to [$inst getName] ($clock, feed $run): $count buffers."
      incr gate_count
    }
  }
}
utl::info FLW 159 "$gate_count register group gates fed by $feed_count feed buffers."

# Arrivals are read with test_mode at 0, so tclk does not mix in.
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement

# Alignment of every group with the latest, each tree at its gate output
set ::clock_align_prefix clock_delay
set ::clock_align_sinks  0
source $::env(CLOCK_ALIGN_TCL)
