# ============================================================================
# eco_clock_split.tcl  Buffers for far load clusters of clock nets (trial)
# ============================================================================
# A round script for eco.tcl (ECO_SPLIT_TCL, kind split), not in ECO_ROUNDS:
# it was tried on the trim round's database of run top_recovery6 and left
# out of the flow, for the reasons in that run's record.
#
# The tree builder clustered the sinks of the active and staged sets, which
# lie along 2 mm of the spine, so that buffers of its fourth level near the
# middle of the spine drive leaf buffers 600 to 700 um south and north of
# them, and their wires detour on Metal4 and Metal5 through the spine (5.2
# mm of wire on net clknet_4_8_0 of the search space 1 active set, whose
# leaves came 1.1 ns after their parent). Alignment moves whole subtrees and
# cannot narrow a spread inside one.
#
# A clock net that has loads both within CLOCK_SPLIT_DISTANCE of its driver
# and beyond it keeps the near loads, and the far ones are taken in
# clusters of at most CLOCK_SPLIT_RADIUS (Manhattan, from the farthest load
# left) and CLOCK_SPLIT_FANOUT loads, each driven by a CLOCK_TRUNK_BUFFER at
# the cluster's centre. Only the tree builder's nets (clkbuf_*) are split:
# a net whose loads all lie far is one hop of the tree's upper levels and is
# left as it is, as are nets with a non-default rule (the trunks), nets that
# reach a hardened block or an SRAM, whose branches the tree balanced for
# them, and the root, feed and delay buffers that the clock rounds placed.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set far_limit [expr {$::env(CLOCK_SPLIT_DISTANCE) * $dbu}]
set radius    [expr {$::env(CLOCK_SPLIT_RADIUS) * $dbu}]
set fanout    $::env(CLOCK_SPLIT_FANOUT)

proc split_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc split_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Nets to split, collected before any buffer changes the net list
set plans {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] ne "NULL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]
      || ![string match clkbuf_* [[$driver getInst] getName]]} {
    continue
  }
  set origin [split_centre [$driver getInst]]
  set near 0
  set far {}
  set blocked 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      set blocked 1
      break
    }
    set at [split_centre $inst]
    set distance [split_distance $origin $at]
    if {$distance > $far_limit} {
      lappend far [list $iterm $at $distance]
    } else {
      incr near
    }
  }
  if {!$blocked && $near > 0 && [llength $far] > 0} {
    lappend plans [list [$net getName] $far]
  }
}

set buffers 0
foreach plan $plans {
  lassign $plan name far
  # The timer's pins of the net, by the database's instance and pin names
  set sta_pins [dict create]
  foreach pin [get_pins -of_objects [get_nets $name]] {
    dict set sta_pins [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]/[get_property $pin lib_pin_name] $pin
  }
  set left [lsort -real -decreasing -index 2 $far]
  while {[llength $left] > 0} {
    set seed [lindex $left 0 1]
    set cluster {}
    set rest {}
    foreach load $left {
      if {[llength $cluster] < $fanout && [split_distance $seed [lindex $load 1]] <= $radius} {
        lappend cluster $load
      } else {
        lappend rest $load
      }
    }
    set left $rest
    set x 0.0
    set y 0.0
    set pins {}
    foreach load $cluster {
      set x [expr {$x + [lindex $load 1 0]}]
      set y [expr {$y + [lindex $load 1 1]}]
      set iterm [lindex $load 0]
      lappend pins [dict get $sta_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    set count [llength $cluster]
    set location [list [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}]]
    set buffer [insert_buffer -buffer_cell $::env(CLOCK_TRUNK_BUFFER) -load_pins $pins \
                  -location $location -buffer_name clock_split -net_name clock_split]
    set output [[[sta::sta_to_db_inst $buffer] findITerm X] getNet]
    $output setSigType CLOCK
    incr buffers
    utl::info FLW 190 "Clock net $name: $count loads from [format %.0f [expr {[lindex $cluster 0 2] / double($dbu)}]] um away on a buffer at [format {%.0f %.0f} {*}$location]."
  }
}
utl::info FLW 191 "Clock nets split: [llength $plans], with $buffers buffers."

# ============================================================================
# Wide wires on long clock hops
# ============================================================================
# The split's parents still carry wires of 400 to 800 um to their new
# buffers, and the upper levels of the set trees hops of 300 to 400 um; on
# the extracted wires such a hop took 0.3 to 0.6 ns. With
# CLOCK_WIDE_DISTANCE set, every tree builder's net (as above) that has a
# load beyond it gets the trunks' rule, at twice the width, which eco.tcl
# routes again from its guides in every round.
set trunk_rule [$block findNonDefaultRule clock_trunk]
set wide 0
if {[info exists ::env(CLOCK_WIDE_DISTANCE)] && $trunk_rule ne "NULL"} {
  set wide_limit [expr {$::env(CLOCK_WIDE_DISTANCE) * $dbu}]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] ne "NULL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]
        || ![string match clkbuf_* [[$driver getInst] getName]]} {
      continue
    }
    set origin [split_centre [$driver getInst]]
    set reach 0
    set blocked 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set blocked 1
        break
      }
      set reach [expr {max($reach, [split_distance $origin [split_centre [$iterm getInst]]])}]
    }
    if {!$blocked && $reach > $wide_limit} {
      $net setNonDefaultRule $trunk_rule
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr wide
    }
  }
}
utl::info FLW 192 "Clock nets on wide wires: $wide."
