# ============================================================================
# repair_hold.tcl  Hold repair after the clock tree, one corner
# ============================================================================
# Each corner gets a session of its own (HOLD_CORNER). With both corners
# loaded, the gated clocks take the slow corner's latency up to their gates
# at the fast corner too, and the repair chases misses of up to 2 ns that a
# session with one corner does not see.

set corner $::env(HOLD_CORNER)
read_db $::env(HOLD_INPUT)

define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $library
}
source $::env(FLOW_COMMON)/layer_rc.tcl

set ::clock_tree_built 1
source $::env(TIMING_SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns -min

# The fast corner runs first. Its buffers add more delay at the slow corner,
# which the slow session then reports against setup before its own repair.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

detailed_placement {*}[expr {[info exists ::env(DETAIL_PLACEMENT_ARGS)] ? $::env(DETAIL_PLACEMENT_ARGS) : ""}]
check_placement -verbose
source $::env(FLOW_COMMON)/global_connect.tcl
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_db $::env(HOLD_OUTPUT)
