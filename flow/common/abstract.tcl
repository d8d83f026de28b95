# ============================================================================
# abstract.tcl  Timing view and LEF of a hardened block, one corner
# ============================================================================
# One session for each corner (ABSTRACT_CORNER): with several corners loaded,
# the fast view takes the slow clock-to-output and hides hold misses at the
# top. The SDC is read with set_driving_cell ignored, because
# write_timing_model would count the clock port's driver into every arc,
# and with set_load ignored, because the model's tables add the load.

set corner $::env(ABSTRACT_CORNER)
set stem   [expr {[info exists ::env(ABSTRACT_SOURCE)] && $::env(ABSTRACT_SOURCE) != "" ? $::env(ABSTRACT_SOURCE) : "6_final"}]
set stage  [string index $stem 0]
read_db $::env(RESULTS_DIR)/$stem.odb

define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $library
}

# Parasitics
source $::env(FLOW_COMMON)/layer_rc.tcl
if { $stage >= 6 && [file exists $::env(RESULTS_DIR)/$stem.spef] } {
  source $::env(FLOW_COMMON)/corner_spef.tcl
  read_corner_spef $corner $::env(RESULTS_DIR)/$stem.spef
} else {
  estimate_parasitics -placement
}

# Constraints without input drivers or output loads. The SDC's output load
# enters the delays computed while the SDC is read (its clock arrivals among
# them), and write_timing_model's output tables would add it a second time.
set ::clock_tree_built [expr {$stage >= 4}]
foreach command {set_driving_cell set_load} {
  rename ::$command ::flow_$command
  proc ::$command {args} {}
}
source $::env(TIMING_SDC_FILE)
foreach command {set_driving_cell set_load} {
  rename ::$command ""
  rename ::flow_$command ::$command
}
if { $stage >= 4 } {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# Each corner's view gets a library name of its own, or the top reads the
# second corner's view as a copy of the first (STA-1140).
write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) \
  $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
