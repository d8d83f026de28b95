# ============================================================================
# eco.tcl  Repair round on the routed database, one corner
# ============================================================================
# Each corner gets a round of its own (ECO_ROUND fast or slow), for the
# reason given in repair_hold.tcl. A round with a script of its own
# (ECO_<ROUND>_TCL) edits the clock tree at ECO_CLOCK_CORNER instead of
# repairing. Only new and resized cells move, and only the nets whose pins
# changed are routed again. The parasitics come from a session of their
# own (eco_extract.tcl): wires that this session's extraction had read gave
# the detailed router non-orthogonal segments on nets at ports and lane
# pins (DRT-1010).

set round  $::env(ECO_ROUND)
set script [expr {[info exists ::env(ECO_[string toupper $round]_TCL)] ? $::env(ECO_[string toupper $round]_TCL) : ""}]
# A hold round repairs hold alone, at the fast corner.
set corner [expr {$script eq "" ? [string map {hold fast} $round] : $::env(ECO_CLOCK_CORNER)}]
read_db $::env(ECO_INPUT)

define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $library
}
source $::env(FLOW_COMMON)/layer_rc.tcl

set ::clock_tree_built 1
source $::env(TIMING_SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
if {[info exists ::env(ECO_DONT_USE)]} {
  set_dont_use $::env(ECO_DONT_USE)
}
source $::env(FLOW_COMMON)/corner_spef.tcl
read_corner_spef $corner $::env(ECO_SPEF)

report_worst_slack -max
report_worst_slack -min
report_tns -min

# Slack and limits as the round reads them
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set over_limit [regexp -all -line {\(VIOLATED\)} [sta::redirect_string_end]]
set near_nets [nets_over_limits $::env(SLEW_MARGIN) $::env(CAP_MARGIN)]
utl::info FLW 167 "Nets inside the slew or capacitance margin at $corner: [llength $near_nets]."
set before [format "%+.3f %+.3f %d %d %.3f %.3f" [worst_slack -max] [worst_slack -min] $over_limit [llength $near_nets] \
              [expr {1 - [sta::max_capacitance_check_slack_limit]}] [expr {1 - [sta::max_slew_check_slack_limit]}]]

# The round's record for rounds.sh: cells inserted, resized and removed, nets
# routed again, whether the database changed, then the figures above.
proc write_round {inserted resized removed rerouted changed} {
  set out [open $::env(ECO_SUMMARY) w]
  puts $out "$inserted $resized $removed $rerouted $changed $::before"
  close $out
}

# ============================================================================
# Repair
# ============================================================================
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
}

# The pins of every net, to find the nets that the round changes
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set net_pins [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set net_pins [$net getName] [net_pins $net]
  }
}

# The repair leaves a few hold endpoints behind in a round (RSZ-0064), one
# SRAM data pin at -0.015 ns at sign-off in trial top_pass6, where a
# session like this one read +0.012 ns. Each endpoint still under
# ECO_HOLD_FLOOR gets a delay cell ahead of its pin.
proc add_hold_delay_cells {corner floor} {
  set hold_pins [dict create]
  foreach path_end [find_timing_paths -path_delay min -slack_max $floor \
                      -group_path_count 100 -endpoint_path_count 1] {
    set pin [get_property $path_end endpoint]
    dict set hold_pins [get_full_name $pin] $pin
  }
  set hold_cells 0
  foreach pin [dict values $hold_pins] {
    if {[get_cells -quiet -of_objects $pin] eq ""} {
      utl::warn FLW 164 "Hold endpoint [get_full_name $pin] is a port and gets no delay cell."
      continue
    }
    insert_buffer -load_pins $pin -buffer_cell $::env(ECO_HOLD_CELL) \
      -buffer_name hold_delay -net_name hold_delay_net
    incr hold_cells
  }
  utl::info FLW 165 "Hold delay cells at $corner: $hold_cells."
}

remove_fillers
if {[info exists ::env(BANK_BLOCKAGES_TCL)]} {
  source $::env(BANK_BLOCKAGES_TCL)
}
source $::env(FASTROUTE_TCL)
global_route -start_incremental

if {$script ne ""} {
  source $script
} elseif {$round eq "hold"} {
  # The rounds after the last fast one reroute nets and add repeaters, and
  # left hold at +0.037 ns at sign-off against the rounds' margin of 0.08 ns
  # (run top_pass7). The last round restores the margin with a delay cell at
  # each endpoint under it. The resizer's hold buffers were not used here:
  # one that took a branch off a shared register output sped up the
  # register, and a bank SRAM data pin on another branch fell from +0.088
  # to -0.008 ns once routed (trial of this round on run top_pass7).
  add_hold_delay_cells $corner $::env(HOLD_SLACK_MARGIN)
} else {
  # The resizer leaves clock nets alone. A register that the tree builder left
  # on a long upper-level clock net gets a buffer of its own beside it when
  # its clock slew at this corner is over CLOCK_SINK_SLEW. Macros and lanes
  # keep the branches that the tree balanced for them.
  set sink_buffers 0
  if {[info exists ::env(CLOCK_SINK_SLEW)]} {
    set dbu [$block getDbUnitsPerMicron]
    foreach pin [all_registers -clock_pins] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {[[$inst getMaster] isBlock] || [get_property $pin slew_max] <= $::env(CLOCK_SINK_SLEW)} {
        continue
      }
      lassign [$inst getLocation] x y
      insert_buffer -load_pins $pin -buffer_cell $::env(CLOCK_SINK_BUFFER) \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name clock_sink
      incr sink_buffers
    }
  }
  utl::info FLW 153 "Clock sink buffers at $corner: $sink_buffers."

  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  repair_timing -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

  add_hold_delay_cells $corner $::env(ECO_HOLD_FLOOR)

  # A net still over the slew or capacitance limit here kept the detour of
  # its first global route (0.83 pF on a net of 375 um in run top_pass5),
  # which the resizer cannot buffer (RSZ-0075). It loses its wire, a strong
  # buffer beside its driver takes its loads, and the incremental global
  # route plans it anew. A net that an SRAM or a lane drives gets its
  # buffer at the driving pin instead (an SRAM data output has 64 fF). A net
  # that was inside the margins on the extracted wires and that the repair
  # left as it was is treated alike, since the resizer plans on a Steiner
  # estimate that does not see the detour.
  set detoured [nets_over_limits 0 0]
  foreach name $near_nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [lsearch -exact $detoured $name] >= 0
        || ![dict exists $net_pins $name] || [dict get $net_pins $name] ne [net_pins $net]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set driver_name [[$driver getInst] getName]
    if {[dict exists $masters $driver_name] && [dict get $masters $driver_name] eq [[[$driver getInst] getMaster] getName]} {
      lappend detoured $name
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  set pin_buffers 0
  foreach name $detoured {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {[[[$driver getInst] getMaster] isBlock]} {
      set box [$driver getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set buffer $::env(ECO_PIN_BUFFER)
      incr pin_buffers
    } else {
      lassign [[$driver getInst] getLocation] x y
      set buffer $::env(ECO_DETOUR_BUFFER)
    }
    set loads [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
    insert_buffer -buffer_cell $buffer -load_pins $loads \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name detour_buffer -net_name detour_net
  }
  utl::info FLW 166 "Buffers at macro and lane output pins: $pin_buffers."
  utl::info FLW 163 "Nets over a limit or inside its margin planned anew: [llength $detoured]."
}

# ============================================================================
# Changes of the round
# ============================================================================
set changed [dict create]
set inserted 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    dict set changed $name $inst
    incr inserted
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    dict set changed $name $inst
  }
}
set resized [expr {[dict size $changed] - $inserted}]
set removed [expr {[dict size $masters] + $inserted - [llength [$block getInsts]]}]

set moved_nets {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] ni {POWER GROUND}
      && (![dict exists $net_pins $name] || [dict get $net_pins $name] ne [net_pins $net])} {
    lappend moved_nets $net
  }
}

# The database is left as it was read, so the round is neither placed,
# routed nor extracted again.
if {[dict size $changed] == 0 && $removed == 0 && [llength $moved_nets] == 0} {
  utl::info FLW 158 "ECO round $round at $corner changed nothing."
  write_round 0 0 0 0 0
  exit
}

# Cells that kept their master stay where they are during legalization.
foreach inst [$block getInsts] {
  if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement {*}[expr {[info exists ::env(DETAIL_PLACEMENT_ARGS)] ? $::env(DETAIL_PLACEMENT_ARGS) : ""}]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [[$inst getMaster] getType] eq "CORE"} {
    $inst setPlacementStatus PLACED
  }
}
utl::info FLW 151 "ECO round $round at $corner: $inserted new and $resized resized cells, $removed removed."

# Nets on a changed cell, and nets whose pins changed, lose their wires and
# are routed again.
set rerouted 0
foreach inst [dict values $changed] {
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
foreach net $moved_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
# The clock trunks keep a non-default rule. A round whose router ripped up
# a trunk that it had read from the database stopped on it
# (DRT-0206, checkConnectivity), so trunks are routed again from their
# guides in every round.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
utl::info FLW 152 "Wires removed from $rerouted nets."

global_route -end_incremental -allow_congestion
global_connect

# ============================================================================
# Detailed route, antennas and fill
# ============================================================================
set route_args [list -output_drc [file rootname $::env(ECO_OUTPUT)]_drc.rpt -verbose 1 \
                  -droute_end_iter $::env(ECO_ROUTE_END_ITERATION)]
detailed_route {*}$route_args

# The repair's ratio margin leaves cumulative ratios alone, and the kit's
# stricter antenna deck read four gates at 200.2 to 201.1 where this check
# read up to 199.5 against 200 (run top_pass7). The cumulative limits are
# lowered by ECO_ANTENNA_CAR_MARGIN percent for the repair only.
set car_rules {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer hasDefaultAntennaRule] && [[$layer getDefaultAntennaRule] getCAR] > 0} {
    set rule [$layer getDefaultAntennaRule]
    lappend car_rules $rule [$rule getCAR]
    $rule setCAR [expr {[$rule getCAR] * (1 - $::env(ECO_ANTENNA_CAR_MARGIN) / 100.0)}]
  }
}
if {[repair_antennas -ratio_margin $::env(ANTENNA_RATIO_MARGIN)]} {
  detailed_route {*}$route_args
}
foreach {rule car} $car_rules {
  $rule setCAR $car
}
check_antennas

if {[info exists ::env(POST_DETAIL_ROUTE_TCL)]} {
  source $::env(POST_DETAIL_ROUTE_TCL)
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(ECO_OUTPUT)
write_round $inserted $resized $removed $rerouted 1
