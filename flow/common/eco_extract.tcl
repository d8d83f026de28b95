# ============================================================================
# eco_extract.tcl  Parasitics and slack of a routed database, one corner
# ============================================================================
# The database is only read here and never written back.

set round  $::env(ECO_ROUND)
set corner [expr {[info exists ::env(ECO_[string toupper $round]_TCL)] ? $::env(ECO_CLOCK_CORNER) : [string map {hold fast} $round]}]
read_db $::env(ECO_INPUT)

define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $library
}
source $::env(FLOW_COMMON)/layer_rc.tcl

set ::clock_tree_built 1
source $::env(TIMING_SDC_FILE)
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
source $::env(FLOW_COMMON)/corner_spef.tcl
read_corner_spef $corner $::env(ECO_SPEF)

report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Pins over a limit, nets inside the repair's margins, and the share of its
# limit that the worst pin uses
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set violators [regexp -all -line {\(VIOLATED\)} [sta::redirect_string_end]]
set out [open [file rootname $::env(ECO_SPEF)].violators w]
puts $out $violators
close $out
utl::info FLW 172 "Pins over the slew or capacitance limit at $corner: $violators."

set near_nets [llength [nets_over_limits $::env(SLEW_MARGIN) $::env(CAP_MARGIN)]]
utl::info FLW 167 "Nets inside the slew or capacitance margin at $corner: $near_nets."
set cap_used  [expr {1 - [sta::max_capacitance_check_slack_limit]}]
set slew_used [expr {1 - [sta::max_slew_check_slack_limit]}]
utl::info FLW 173 [format "Worst pin at %s: %.1f%% of its capacitance and %.1f%% of its slew limit." \
                     $corner [expr {100 * $cap_used}] [expr {100 * $slew_used}]]
set out [open [file rootname $::env(ECO_SPEF)].slack w]
puts $out [format "%+.3f %+.3f %d %.3f %.3f" [worst_slack -max] [worst_slack -min] $near_nets $cap_used $slew_used]
close $out
