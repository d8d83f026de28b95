# ============================================================================
# post_global_route.tcl  Repair on global-route parasitics, antenna diodes
# ============================================================================
# The flow's own repair at this stage (SKIP_INCREMENTAL_REPAIR) would repair
# hold with both corners loaded, where the gated clocks take the slow
# corner's latency up to their gates at the fast corner too. Here only slew,
# capacitance and setup are repaired on the global routes. Hold stays with
# the sessions after the tree and the rounds on the routed database.

set placement_args [expr {[info exists ::env(DETAIL_PLACEMENT_ARGS)] ? $::env(DETAIL_PLACEMENT_ARGS) : ""}]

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
