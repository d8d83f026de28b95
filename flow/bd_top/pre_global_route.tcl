# ============================================================================
# pre_global_route.tcl  Lane pin diodes, bank routing blockages
# ============================================================================
# The lane abstract carries no antenna values, so the router cannot see the
# gates behind a lane input, nor judge a top net that a lane output drives.
# An sg13g2_antennanp goes beside every lane input pin and beside every top
# gate that a lane output drives. The top's own ports get theirs from the
# shared hook first.

source $::env(FLOW_COMMON)/pre_global_route.tcl

# The layer adjustments as GRT_LAYER_ADJUSTMENTS sets them now, not as the
# floorplan stored them
source $::env(FASTROUTE_TCL)

# ============================================================================
# Clock net rules
# ============================================================================
# Only the trunks keep their double-width rule. With the tree builder's rule
# on every root-level net as well, the router dropped a few rules after each
# round of congestion iterations and started again, for over an hour.

set kept 0
set dropped 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} {
    continue
  }
  if {[string match *_trunk* [$net getName]]} {
    incr kept
    continue
  }
  $net setNonDefaultRule NULL
  incr dropped
}
utl::info FLW 133 "Clock net rules: $kept trunk nets kept, $dropped other nets dropped."

set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]

proc add_diode {block diode name net x y} {
  set inst [odb::dbInst_create $block $diode $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

set count 0
foreach name {u_lane0 u_lane1 u_lane2 u_lane3} {
  set lane [$block findInst $name]
  if {$lane == "NULL"} {
    utl::error FLW 131 "Lane $name not found."
  }
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set pin [regsub -all {\W} [[$iterm getMTerm] getName] _]
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      add_diode $block $diode "lane_diode_${name}_$pin" $net [$box xMin] [$box yMin]
      incr count
      continue
    }
    set load_index 0
    foreach load [$net getITerms] {
      if {[$load getInst] == $lane || ![$load isInputSignal]} {
        continue
      }
      lassign [[$load getInst] getLocation] x y
      add_diode $block $diode "lane_diode_${name}_${pin}_$load_index" $net $x $y
      incr load_index
      incr count
    }
  }
}

global_connect
detailed_placement
check_placement -verbose
utl::info FLW 132 "Lane pin diodes inserted: $count"

source $::env(BANK_BLOCKAGES_TCL)

# ============================================================================
# Incremental routes with overflow
# ============================================================================
# The flow's incremental global routes after repair take no
# -allow_congestion, so the stage stopped on the overflow that the first
# route was allowed to leave (GRT-0116). While the first pass allows
# congestion, so do they.

if {[string match *-allow_congestion* $::env(GLOBAL_ROUTE_ARGS)] && [info commands ::flow_global_route] eq ""} {
  rename ::global_route ::flow_global_route
  proc ::global_route {args} {
    if {"-end_incremental" in $args} {
      lappend args -allow_congestion
    }
    return [::flow_global_route {*}$args]
  }
}
