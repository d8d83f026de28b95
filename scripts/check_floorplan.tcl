# ============================================================================
# check_floorplan.tcl  Floorplan and scan targets on a placed block
# ============================================================================
# Run in openroad with the flow's variables in the environment:
#   RESULTS_DIR, CHECK_DB (default 3_place.odb), FLOORPLAN_UTILIZATION,
#   MACRO_HALO, PIN_SIDES, MIN_ROUTING_LAYER, MAX_ROUTING_LAYER,
#   SCAN_CHAINS, SCAN_SYNC_FIRST.
# Prints one line per item and a summary, and exits non-zero on a failure.

set passed 0
set failed 0

proc result {ok name detail} {
  if { $ok } {
    incr ::passed
    puts "PASS  $name: $detail"
  } else {
    incr ::failed
    puts "FAIL  $name: $detail"
  }
}

proc finish {} {
  puts "$::passed passed, $::failed failed"
  exit [expr {$::failed > 0}]
}

proc setting {name} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    result 0 setting "$name is not set"
    finish
  }
  return $::env($name)
}

set database [setting RESULTS_DIR]/[expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "3_place.odb"}]
if { ![file exists $database] } {
  result 0 database "$database does not exist"
  finish
}
read_db $database
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    lappend macros $inst
  } elseif { [$master isCore] && ![$master isFiller] && [$master getType] ni {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} } {
    lappend cells $inst
  }
}

# ============================================================================
# Utilization
# ============================================================================
# Utilization is the standard-cell area over the placeable core, which is
# the area of the rows less what macros, their keep-outs and placement
# blockages cover of them. Channels without rows therefore count as nothing.
# The core is sized from the synthesized and scan-replaced netlist, so cells
# added by placement repair and the clock tree (named by the resizer and CTS)
# are reported but not held to the target. A tolerance of 3 points covers
# rounding the core to whole rows and sites and small netlist changes;
# beyond it the core must be derived again.

set target    [setting FLOORPLAN_UTILIZATION]
set tolerance 0.03
lassign [setting MACRO_HALO] halo_x halo_y
set halo_x [expr {round($halo_x * $dbu)}]
set halo_y [expr {round($halo_y * $dbu)}]

set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Row area left free of the keep-outs, by a sweep over the x edges of the
# keep-outs that overlap each row
set row_area  0.0
set free_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set rx0 [$box xMin]
  set ry0 [$box yMin]
  set rx1 [$box xMax]
  set ry1 [$box yMax]
  set row_area [expr {$row_area + [microns [expr {$rx1 - $rx0}]] * [microns [expr {$ry1 - $ry0}]]}]
  set clipped {}
  set edges [list $rx0 $rx1]
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    set x0 [expr {max($x0, $rx0)}]
    set y0 [expr {max($y0, $ry0)}]
    set x1 [expr {min($x1, $rx1)}]
    set y1 [expr {min($y1, $ry1)}]
    if { $x0 < $x1 && $y0 < $y1 } {
      lappend clipped [list $x0 $y0 $x1 $y1]
      lappend edges $x0 $x1
    }
  }
  set edges [lsort -integer -unique $edges]
  for { set i 0 } { $i < [llength $edges] - 1 } { incr i } {
    set a [lindex $edges $i]
    set b [lindex $edges [expr {$i + 1}]]
    set spans {}
    foreach keepout $clipped {
      lassign $keepout x0 y0 x1 y1
      if { $x0 <= $a && $b <= $x1 } {
        lappend spans [list $y0 $y1]
      }
    }
    set covered 0
    set reach $ry0
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span y0 y1
      set y0 [expr {max($y0, $reach)}]
      if { $y1 > $y0 } {
        incr covered [expr {$y1 - $y0}]
        set reach $y1
      }
    }
    set free_area [expr {$free_area + [microns [expr {$b - $a}]] * [microns [expr {$ry1 - $ry0 - $covered}]]}]
  }
}
set placeable $free_area

set added_pattern {(^|/)(place|input|output|rebuffer|split|clone|gate_clone|hold|delay|wire|fanout|max_cap|max_length|load_slew|clkbuf|clkload|clkinv|delaybuf|port_diode|scan_out_buffer)_?[0-9]}
set design_area 0.0
set added_area  0.0
foreach inst $cells {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if { [regexp $added_pattern [$inst getName]] } {
    set added_area [expr {$added_area + $area}]
  } else {
    set design_area [expr {$design_area + $area}]
  }
}
set utilization [expr {$design_area / $placeable}]
set total       [expr {($design_area + $added_area) / $placeable}]
result [expr {abs($utilization - $target) <= $tolerance}] utilization \
  [format "%.1f%% of %.0f um2 placeable rows (%.0f um2 of rows, target %.0f%% +/- %.0f), %.1f%% with %.0f um2 of repair and tree cells" \
    [expr {100 * $utilization}] $placeable $row_area [expr {100 * $target}] [expr {100 * $tolerance}] \
    [expr {100 * $total}] $added_area]

# ============================================================================
# Die aspect
# ============================================================================
# The die is 1.6 times as wide (east-west) as it is high. Its edges snap to
# the site, track and row grids, which moves the ratio by under 0.1% at this
# size, so a tolerance of 1% passes grid rounding and fails any other
# floorplan shape. A partition takes its shape from the top's floorplan and
# is only reported.

set die    [$block getDieArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
set aspect_target    1.6
set aspect_tolerance 0.01
set aspect_detail [format "%.4f (%.2f x %.2f um)" $aspect [microns [$die dx]] [microns [$die dy]]]
if { [$block getName] eq "bd_top" } {
  result [expr {abs($aspect / $aspect_target - 1) <= $aspect_tolerance}] die_aspect \
    "$aspect_detail, target $aspect_target +/- [expr {100 * $aspect_tolerance}]%"
} else {
  puts "INFO  die_aspect: $aspect_detail, no target for a partition"
}

# ============================================================================
# Lane channels
# ============================================================================
# Two lanes are adjacent when they face each other across a gap with no lane
# in it. The routing channel between them must be at most 30 um wide.

set channel_limit 30.0
set lanes {}
foreach inst $macros {
  if { [[$inst getMaster] getName] eq "bd_lane" } {
    lappend lanes $inst
  }
}

proc between {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]}]
}

set channels {}
foreach first $lanes {
  foreach second $lanes {
    if { [string compare [$first getName] [$second getName]] >= 0 } {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    set x_overlap [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
    set y_overlap [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
    if { $y_overlap > 0 } {
      set x0 [expr {min([$a xMax], [$b xMax])}]
      set x1 [expr {max([$a xMin], [$b xMin])}]
      set y0 [expr {max([$a yMin], [$b yMin])}]
      set y1 [expr {min([$a yMax], [$b yMax])}]
      set gap [expr {$x1 - $x0}]
    } elseif { $x_overlap > 0 } {
      set y0 [expr {min([$a yMax], [$b yMax])}]
      set y1 [expr {max([$a yMin], [$b yMin])}]
      set x0 [expr {max([$a xMin], [$b xMin])}]
      set x1 [expr {min([$a xMax], [$b xMax])}]
      set gap [expr {$y1 - $y0}]
    } else {
      continue
    }
    set blocked 0
    foreach other $lanes {
      if { $other ne $first && $other ne $second && [between [$other getBBox] $x0 $y0 $x1 $y1] } {
        set blocked 1
      }
    }
    if { !$blocked } {
      lappend channels [list [$first getName] [$second getName] [microns $gap] \
        [expr {$y_overlap > 0 ? "east-west" : "north-south"}]]
    }
  }
}

if { [$block getName] eq "bd_top" && [llength $lanes] != 4 } {
  result 0 lane_channels "[llength $lanes] instances of bd_lane, expected 4"
} elseif { [llength $lanes] > 0 && [llength $channels] == 0 } {
  result 0 lane_channels "[llength $lanes] lanes, none adjacent to another"
}
foreach channel $channels {
  lassign $channel name_a name_b width direction
  result [expr {$width >= 0 && $width <= $channel_limit}] "channel $name_a $name_b" \
    [format "%.2f um %s (limit %.0f)" $width $direction $channel_limit]
}

# ============================================================================
# Macros
# ============================================================================
if { [llength $macros] == 0 } {
  result 1 macros "no macros"
}
foreach inst $macros {
  set orient [$inst getOrient]
  result [expr {$orient in {R0 MX}}] "orientation [$inst getName]" $orient

  set box [$inst getBBox]
  set lx [expr {[$box xMin] - $halo_x}]
  set ly [expr {[$box yMin] - $halo_y}]
  set ux [expr {[$box xMax] + $halo_x}]
  set uy [expr {[$box yMax] + $halo_y}]
  set intruding 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { [$row_box xMin] < $ux && $lx < [$row_box xMax] && [$row_box yMin] < $uy && $ly < [$row_box yMax] } {
      incr intruding
    }
  }
  result [expr {$halo_x > 0 && $halo_y > 0 && $intruding == 0}] "keep-out [$inst getName]" \
    [format "halo %.2f x %.2f um, %d rows inside it" [microns $halo_x] [microns $halo_y] $intruding]
}

# ============================================================================
# Pin sides
# ============================================================================
# PIN_SIDES holds pattern:side pairs; the first pattern that matches a port
# gives its edge.

set sides [setting PIN_SIDES]
set misplaced {}
set checked 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$bterm getName]
  set wanted ""
  foreach pair $sides {
    lassign [split $pair :] pattern side
    if { [string match $pattern $name] } {
      set wanted $side
      break
    }
  }
  set found {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [$box yMax] == [$die yMax] } { lappend found north }
      if { [$box yMin] == [$die yMin] } { lappend found south }
      if { [$box xMin] == [$die xMin] } { lappend found west }
      if { [$box xMax] == [$die xMax] } { lappend found east }
    }
  }
  incr checked
  if { $wanted == "" || [llength $found] == 0 || [lsort -unique $found] != $wanted } {
    lappend misplaced "$name ([expr {[llength $found] ? [join [lsort -unique $found] /] : "unplaced"}], wanted [expr {$wanted == "" ? "none" : $wanted}])"
  }
}
result [expr {[llength $misplaced] == 0 && $checked > 0}] pin_sides \
  "$checked signal ports, [llength $misplaced] misplaced [lrange $misplaced 0 4]"

# ============================================================================
# Routing layers
# ============================================================================
set top_layer    [$tech findLayer [setting MAX_ROUTING_LAYER]]
set bottom_layer [$tech findLayer [setting MIN_ROUTING_LAYER]]
set metal5       [$tech findLayer Metal5]
set metal1       [$tech findLayer Metal1]
set layers_ok [expr {$top_layer != "NULL" && $bottom_layer != "NULL"
  && [$top_layer getRoutingLevel] <= [$metal5 getRoutingLevel]
  && [$bottom_layer getRoutingLevel] >= [$metal1 getRoutingLevel]}]
result $layers_ok routing_setting "signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), limit Metal1 to Metal5"

set high {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [[$box getTechLayer] getRoutingLevel] > [$metal5 getRoutingLevel] } {
        lappend high "pin [$bterm getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} || [$net getWire] == "NULL" } {
    continue
  }
  set wire [$net getWire]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while { [$decoder next] != $odb::dbWireDecoder_END_DECODE } {
    set layer [$decoder getLayer]
    if { $layer != "NULL" && [$layer getRoutingLevel] > [$metal5 getRoutingLevel] } {
      lappend high "net [$net getName]"
      break
    }
  }
}
result [expr {[llength $high] == 0}] routing_layers "[llength $high] signal pins or wires above Metal5 [lrange $high 0 4]"

# ============================================================================
# Scan
# ============================================================================
set flops {}
set scan_flops {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if { [regexp {^sg13g2_s?df} $master] } {
    lappend flops $inst
    if { [string match sg13g2_sdf* $master] } {
      lappend scan_flops $inst
    }
  }
}
result [expr {[llength $flops] > 0 && [llength $flops] == [llength $scan_flops]}] scan_flops \
  "[llength $scan_flops] scan flops of [llength $flops] flops"

# Loads reached from a net through buffers: scan data pins and output ports.
proc scan_loads {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if { [dict exists $seen [$net getId]] } {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "OUTPUT" } {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [string match sg13g2_sdf* $master] && [[$iterm getMTerm] getName] == "SCD" } {
        lappend found [list flop $inst]
      } elseif { [regexp {^sg13g2_(buf_|dlygate)} $master] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set chain_count [setting SCAN_CHAINS]
# A synchronizer's first stage may only be followed on its chain by the flop
# whose data input it drives, its own second stage.
proc feeds_data {first second} {
  set output [[$first findITerm Q] getNet]
  if { $output == "NULL" } {
    return 0
  }
  set data [$second findITerm D]
  return [expr {$data != "NULL" && [$data getNet] == $output}]
}

set sync_pattern [setting SCAN_SYNC_FIRST]
set on_chain {}
set complete 0
set chain_lengths {}
set chain_problems {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
    lappend chain_problems "scan_in\[$chain\] missing or unconnected"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set previous ""
  while 1 {
    set loads [scan_loads $net]
    set next_flops {}
    set ports {}
    foreach load $loads {
      lassign $load kind object
      if { $kind == "flop" } {
        lappend next_flops $object
      } else {
        lappend ports $object
      }
    }
    if { [llength $next_flops] == 1 } {
      set flop [lindex $next_flops 0]
      if { [dict exists $on_chain [$flop getId]] } {
        lappend chain_problems "chain $chain revisits [$flop getName]"
        break
      }
      if { $previous != "" && [string match $sync_pattern [$previous getName]]
           && ![feeds_data $previous $flop] } {
        lappend chain_problems "chain $chain: [$previous getName] feeds [$flop getName]"
      }
      dict set on_chain [$flop getId] 1
      incr length
      set previous $flop
      set q [$flop findITerm Q]
      if { [$q getNet] == "NULL" } {
        lappend chain_problems "chain $chain: [$flop getName] Q unconnected"
        break
      }
      set net [$q getNet]
    } elseif { [llength $next_flops] == 0 && "scan_out\[$chain\]" in $ports } {
      if { $length > 0 && [string match $sync_pattern [$previous getName]] } {
        lappend chain_problems "chain $chain ends on synchronizer stage [$previous getName]"
      } elseif { $length > 0 } {
        incr complete
        lappend chain_lengths $length
      } else {
        lappend chain_problems "chain $chain is empty"
      }
      break
    } else {
      lappend chain_problems "chain $chain breaks after $length flops ([llength $next_flops] scan inputs, ports $ports)"
      break
    }
  }
}
result [expr {$complete == $chain_count && [llength $chain_problems] == 0}] scan_chains \
  "$complete of $chain_count chains from scan_in to scan_out, lengths [join $chain_lengths {, }] [lrange $chain_problems 0 3]"
result [expr {[dict size $on_chain] == [llength $scan_flops] && [llength $scan_flops] > 0}] scan_coverage \
  "[dict size $on_chain] of [llength $scan_flops] scan flops on a chain"

finish
