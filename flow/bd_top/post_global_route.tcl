# ============================================================================
# post_global_route.tcl  Repair on global-route parasitics, antenna diodes
# ============================================================================
# The flow's own repair at this stage (SKIP_INCREMENTAL_REPAIR) would repair
# hold with both corners loaded, where the gated clocks take the slow
# corner's latency up to their gates at the fast corner too. Here only slew,
# capacitance and setup are repaired on the global routes. Hold stays with
# the sessions after the tree and the rounds on the routed database.

set placement_args [expr {[info exists ::env(DETAIL_PLACEMENT_ARGS)] ? $::env(DETAIL_PLACEMENT_ARGS) : ""}]

# ============================================================================
# Clock nets on detours
# ============================================================================
# No repair touches a clock net, so each one whose guides run far beyond the
# span of its pins is reported. The overflow iterations left the root net of
# a DCI FIFO entry's gated tree, 617 um across its pins, on 9.2 mm of guides
# over the whole die height (1.45 pF, 9.6 ns to one buffer), and hold read
# -10.6 ns at the slow corner (run top_recovery6). Marking such a net for the
# incremental router left it on the same route.
proc guide_length {net} {
  set length 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set length [expr {$length + max([$box dx], [$box dy])}]
  }
  return [expr {$length / 1000.0}]
}

proc pin_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / 1000.0}]
}

set detoured 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set span [pin_span $net]
  set length [guide_length $net]
  if {$length > $::env(CLOCK_DETOUR_RATIO) * $span + $::env(CLOCK_DETOUR_SLACK)} {
    utl::warn FLW 186 [format "Clock net %s: %.0f um of guides for %.0f um across its pins." \
      [$net getName] $length $span]
    incr detoured
  }
}
utl::info FLW 187 "Clock nets on detours: $detoured."

estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout

# ============================================================================
# Slew and capacitance
# ============================================================================
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
global_route -start_incremental
detailed_placement {*}$placement_args
global_route -end_incremental

# ============================================================================
# Setup
# ============================================================================
estimate_parasitics -global_routing
repair_timing -setup {*}$::env(GRT_REPAIR_ARGS) -verbose
global_route -start_incremental
detailed_placement {*}$placement_args
global_route -end_incremental

# ============================================================================
# Antenna diodes
# ============================================================================
repair_antennas -iterations $::env(GRT_ANTENNA_ITERATIONS) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
check_placement -verbose

# ============================================================================
# Slew and capacitance after the antenna routes
# ============================================================================
# The setup and antenna repairs route their nets again, and some came back
# on detours of several millimetres: after them a clock gate's enable drove
# 1.17 pF at 17.6 ns of slew, where the slew and capacitance repair before
# them had left no pin over a limit (run top_recovery4).
#
# Each repair sizes its new repeaters for a straight wire, and their nets are
# routed only after it: one pass left 8 pins over the slew limit and a lane
# input at 3.0 ns of slew and -0.42 ns of setup once the repeaters' nets
# had their global routes (run top_recovery5). The repair therefore runs
# again on the new routes while a pin stays over a slew, capacitance or
# fanout limit, at most GRT_REPAIR_PASSES times.
proc pins_over_limits {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
}

for {set pass 1} {$pass <= $::env(GRT_REPAIR_PASSES)} {incr pass} {
  estimate_parasitics -global_routing
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
  global_route -start_incremental
  detailed_placement {*}$placement_args
  global_route -end_incremental

  estimate_parasitics -global_routing
  set over [pins_over_limits]
  utl::info FLW 182 "Slew and capacitance repair $pass on global routes: $over pins over a limit after routing its nets."
  if {$over == 0} {
    break
  }
}
check_placement -verbose
check_antennas

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout
