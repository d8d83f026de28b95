# ============================================================================
# eco.tcl  Repair round on the routed database, one corner
# ============================================================================
# Each corner gets a round of its own (ECO_CORNER), for the reason given in
# repair_hold.tcl. Only new and resized cells move, and only their nets are
# routed again.

set corner $::env(ECO_CORNER)
read_db $::env(ECO_INPUT)

define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $library
}
source $::env(PLATFORM_DIR)/setRC.tcl

set ::clock_tree_built 1
source $::env(TIMING_SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# ============================================================================
# Parasitics of the routed wires
# ============================================================================
set spef [file rootname $::env(ECO_OUTPUT)].spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef -corner $corner $spef

report_worst_slack -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ============================================================================
# Repair
# ============================================================================
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Cells that kept their master stay where they are during legalization.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement {*}[expr {[info exists ::env(DETAIL_PLACEMENT_ARGS)] ? $::env(DETAIL_PLACEMENT_ARGS) : ""}]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [[$inst getMaster] getType] eq "CORE"} {
    $inst setPlacementStatus PLACED
  }
}
utl::info FLW 151 "ECO round at $corner: [llength $changed] new or resized cells."

# Nets on a changed cell lose their wires and are routed again.
set rerouted 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
}

# The detailed router reads the stored wires of nets on a port or a lane pin
# as non-orthogonal (DRT-1010) and stops, so those nets are routed again too.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  set boundary [expr {[llength [$net getBTerms]] > 0}]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set boundary 1
      break
    }
  }
  if {$boundary} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
utl::info FLW 152 "Wires removed from $rerouted nets."

global_route -end_incremental -allow_congestion
source $::env(FLOW_COMMON)/global_connect.tcl

# ============================================================================
# Detailed route and fill
# ============================================================================
source $::env(PRE_DETAIL_ROUTE_TCL)
set route_args [list -output_drc [file rootname $::env(ECO_OUTPUT)]_drc.rpt -verbose 1]
if {[info exists ::env(ECO_ROUTE_END_ITERATION)]} {
  lappend route_args -droute_end_iter $::env(ECO_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args

# Antennas are reported only. With the global router's incremental state
# loaded, repair_antennas reroutes around every remaining overflow, which
# took over 20 minutes after global route.
check_antennas

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ============================================================================
# Result
# ============================================================================
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef -corner $corner $spef
report_worst_slack -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_db $::env(ECO_OUTPUT)
