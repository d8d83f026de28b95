# ============================================================================
# clock_report.tcl  Flat clock insertion delay, skew and crossings
# ============================================================================
# Run in sta with the environment of flat_timing.tcl (FLAT_MODE is func) and
# CLOCK_REPORT for the table. Arrivals are the late ones, of the active edge,
# at every register and SRAM clock pin, counted from each clock's source
# port with the tree propagated.

set ::flat_tag CLOCKS
set ::flat_load_only 1
set ::env(FLAT_MODE) func
source [file join [file dirname [info script]] flat_timing.tcl]

set insertion_limit 5.1
set skew_limit      0.7
set crossing_limit  0.8
set related         {clk_vit clk_acc clk_fe}
set judged          {clk_vit clk_acc clk_fe pclk}

set report [setting CLOCK_REPORT]
file mkdir [file dirname $report]
set problems {}

# Clock edge that a cell's clock pin is active on, from its Liberty arcs
proc active_edge {cell pin} {
  set key [$cell name]/$pin
  if {![info exists ::edge_of($key)]} {
    set edges {}
    foreach arcs [$cell timing_arc_sets] {
      set from [$arcs from]
      if {$from eq "NULL" || [$from name] ne $pin || [$arcs role] ni {setup "Reg Clk to Q"}} {
        continue
      }
      foreach arc [$arcs timing_arcs] {
        lappend edges [$arc from_edge_name]
      }
    }
    set ::edge_of($key) [lsort -unique $edges]
  }
  return $::edge_of($key)
}

# ============================================================================
# Sinks
# ============================================================================
# Sinks are register and SRAM clock pins. The clock gates that make clk_acc
# and clk_fe are part of the tree, not sinks.
set sink_pins [all_registers -clock_pins]
set srams [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
foreach inst $srams {
  lappend sink_pins [$inst find_pin A_CLK]
}
# The kit's clock gates are not registers to the timer; their clock pins are
# read too, for the crossings that end at a gate's enable.
foreach inst [get_cells -hierarchical -filter "ref_name =~ sg13g2_*lgcp*"] {
  lappend sink_pins [$inst find_pin CLK]
}
if {[llength $srams] != 12} {
  lappend problems "[llength $srams] SRAMs found, expected 8 banks and 4 lanes"
}

set arrival {}
set sink_of {}
set gate_clock {}
set gate_of {}
set gates 0
set unclocked {}
foreach pin $sink_pins {
  set name [get_full_name $pin]
  if {[dict exists $arrival $name]} {
    continue
  }
  set cell [[$pin instance] liberty_cell]
  set gate [string match sg13g2_*lgcp* [$cell name]]
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  set edge [active_edge $cell [$pin port_name]]
  if {[llength $clocks] != 1 || [llength $edge] != 1} {
    lappend unclocked "$name (clocks $clocks, edge $edge)"
    continue
  }
  set clock [lindex $clocks 0]
  set edge_time [sta::time_sta_ui [[get_clocks $clock] time $edge]]
  set time [expr {[get_property $pin arrival_max_$edge] - $edge_time}]
  # A clock gate is no sink, but its enable can be a crossing's endpoint,
  # captured at the gate's clock pin.
  if {$gate} {
    incr gates
    dict set gate_clock $name [list $clock $time]
    dict set gate_of [get_full_name [$pin instance]] $name
    continue
  }
  dict set arrival $name [list $clock $time]
  dict set sink_of [get_full_name [$pin instance]] $name
}
if {[llength $unclocked] > 0} {
  lappend problems "[llength $unclocked] sinks without exactly one clock or edge: [lrange $unclocked 0 4]"
}

# ============================================================================
# Domains
# ============================================================================
set table {}
set worst_insertion 0.0
set worst_skew 0.0
foreach clock $judged {
  set count 0
  dict for {name entry} $arrival {
    lassign $entry sink_clock time
    if {$sink_clock ne $clock} {
      continue
    }
    if {$count == 0 || $time < $low} {
      set low $time
      set low_pin $name
    }
    if {$count == 0 || $time > $high} {
      set high $time
      set high_pin $name
    }
    incr count
  }
  if {$count == 0} {
    lappend problems "$clock reaches no sink"
    lappend table [format "%-8s %6d" $clock 0]
    continue
  }
  set skew [expr {$high - $low}]
  set verdict PASS
  if {$skew > $skew_limit} {
    set verdict FAIL
    lappend problems [format "%s skew %.3f ns over %.1f" $clock $skew $skew_limit]
  }
  if {$clock in $related && $high > $insertion_limit} {
    set verdict FAIL
    lappend problems [format "%s insertion delay %.3f ns over %.1f" $clock $high $insertion_limit]
  }
  if {$clock in $related} {
    set worst_insertion [expr {max($worst_insertion, $high)}]
  }
  set worst_skew [expr {max($worst_skew, $skew)}]
  lappend table [format "%-8s %6d %8.3f %8.3f %8.3f  %s  earliest %s  latest %s" \
    $clock $count $low $high $skew $verdict $low_pin $high_pin]
}
foreach other [dict values $arrival] {
  if {[lindex $other 0] ni $judged} {
    lappend problems "sink clocked by [lindex $other 0], which the requirements name no limit for"
    break
  }
}

# ============================================================================
# Crossings
# ============================================================================
# Each endpoint that a path from another related clock reaches is traced
# back to every register that launches into it, since the worst clock
# difference need not be on the path with the worst slack.
set crossings {}
set worst_crossing 0.0
set pairs 0
foreach launch $related {
  foreach capture $related {
    if {$launch eq $capture} {
      continue
    }
    set ends [find_timing_paths -path_delay max -from [get_clocks $launch] -to [get_clocks $capture] \
      -group_path_count 1000000 -endpoint_path_count 1]
    set extremes {}
    set endpoints {}
    foreach end $ends {
      set end_pin [get_property $end endpoint]
      set end_inst [get_full_name [$end_pin instance]]
      set kind [expr {[$end check_role] eq "recovery" ? "reset" : "data"}]
      if {[dict exists $sink_of $end_inst]} {
        set capture_pin [dict get $sink_of $end_inst]
        set capture_time [lindex [dict get $arrival $capture_pin] 1]
      } elseif {[dict exists $gate_of $end_inst]} {
        # A register group's clock gate sits at the root of its group, ahead
        # of the group's own subtree, so its clock pin is early by that
        # subtree by construction. Its enable is listed, and timed by the
        # slack checks, but it is no crossing register and is not judged
        # against the crossing limit.
        set kind gate
        set capture_pin [dict get $gate_of $end_inst]
        set capture_time [lindex [dict get $gate_clock $capture_pin] 1]
      } else {
        lappend problems "crossing endpoint [get_full_name $end_pin] has no clock sink"
        continue
      }
      dict incr endpoints $kind
      foreach start [get_fanin -to $end_pin -startpoints_only -flat -trace_arcs enabled] {
        if {[$start is_top_level_port]} {
          continue
        }
        set start_inst [get_full_name [$start instance]]
        if {![dict exists $sink_of $start_inst]} {
          continue
        }
        set launch_pin [dict get $sink_of $start_inst]
        lassign [dict get $arrival $launch_pin] start_clock launch_time
        if {$start_clock ne $launch} {
          continue
        }
        incr pairs
        set difference [expr {$capture_time - $launch_time}]
        if {![dict exists $extremes $kind]} {
          dict set extremes $kind [list [list $difference $launch_pin $capture_pin] [list $difference $launch_pin $capture_pin]]
          continue
        }
        lassign [dict get $extremes $kind] late early
        if {$difference > [lindex $late 0]} {
          set late [list $difference $launch_pin $capture_pin]
        }
        if {$difference < [lindex $early 0]} {
          set early [list $difference $launch_pin $capture_pin]
        }
        dict set extremes $kind [list $late $early]
      }
    }
    if {[dict size $extremes] == 0} {
      lappend crossings [format "%-8s %-8s %-5s %6d  no register pair" $launch $capture - [llength $ends]]
      continue
    }
    dict for {kind pair} $extremes {
      lassign $pair late early
      foreach extreme [expr {$late eq $early ? [list $late] : [list $late $early]}] {
        lassign $extreme difference launch_pin capture_pin
        if {$kind eq "gate"} {
          set verdict INFO
        } else {
          set verdict [expr {abs($difference) > $crossing_limit ? "FAIL" : "PASS"}]
          set worst_crossing [expr {max($worst_crossing, abs($difference))}]
        }
        if {$verdict eq "FAIL"} {
          lappend problems [format "%s to %s (%s) capture minus launch %.3f ns" $launch $capture $kind $difference]
        }
        lappend crossings [format "%-8s %-8s %-5s %6d %8.3f  %s  %s -> %s" \
          $launch $capture $kind [dict get $endpoints $kind] $difference $verdict $launch_pin $capture_pin]
      }
    }
  }
}
if {$pairs == 0} {
  lappend problems "no register pair among $related found"
}

# ============================================================================
# Trace
# ============================================================================
# The clock path of the earliest and the latest sink of each judged clock,
# stage by stage from the source port, as the timer's expanded launch clock
# of a path from that sink: where a domain's skew arises.
proc clock_path {pin_name} {
  set pin [get_pins $pin_name]
  sta::redirect_string_begin
  report_checks -from $pin -path_delay max -format full_clock_expanded -digits 3 -fields {fanout cap slew}
  set text [sta::redirect_string_end]
  set keep {}
  set on 0
  foreach line [split $text \n] {
    if {!$on && [regexp {clock \S+ \((rise|fall) edge\)} $line]} {
      set on 1
    }
    if {$on} {
      lappend keep $line
      if {[string first "$pin_name " $line] >= 0} {
        return $keep
      }
    }
  }
  lappend ::problems "no clock path traced to $pin_name"
  return {}
}

set traces {}
foreach clock $judged {
  set low_pin ""
  set high_pin ""
  dict for {name entry} $arrival {
    lassign $entry sink_clock time
    if {$sink_clock ne $clock} {
      continue
    }
    if {$low_pin eq "" || $time < $low} {
      set low $time
      set low_pin $name
    }
    if {$high_pin eq "" || $time > $high} {
      set high $time
      set high_pin $name
    }
  }
  if {$low_pin eq ""} {
    continue
  }
  foreach {which pin_name time} [list earliest $low_pin $low latest $high_pin $high] {
    lappend traces [format "%s, %s sink %s, %.3f ns" $clock $which $pin_name $time]
    lappend traces {*}[clock_path $pin_name]
    lappend traces ""
  }
}

# ============================================================================
# Report
# ============================================================================
set line [format "CLOCKS func %s insertion %.3f skew %.3f crossing %.3f sinks %d" \
  $corner $worst_insertion $worst_skew $worst_crossing [dict size $arrival]]
set verdict [expr {[llength $problems] > 0 ? "FAIL" : "PASS"}]

set out [open $report w]
puts $out "Clock arrivals of bd_top, flat, mode func, corner $corner"
puts $out ""
puts $out "Late arrival of the active edge at each sink, from the clock's source port."
puts $out "Limits: insertion $insertion_limit ns ($related), skew $skew_limit ns, crossing $crossing_limit ns."
puts $out "[dict size $arrival] sinks ([llength $srams] of them SRAMs), $gates clock gates left out as sinks (a gate's enable counts as a crossing's capture at its clock pin), $pairs crossing register pairs."
puts $out ""
puts $out [format "%-8s %6s %8s %8s %8s" clock sinks min_ns max_ns skew_ns]
puts $out [join $table \n]
puts $out ""
puts $out "Capture minus launch arrival, largest and smallest over the register pairs"
puts $out "of each crossing (reset: recovery paths from the reset synchronizer; gate: enables"
puts $out "of register group clock gates, captured at the gate's clock pin, listed and not judged)."
puts $out ""
puts $out [format "%-8s %-8s %-5s %6s %8s" launch capture kind ends diff_ns]
puts $out [join $crossings \n]
puts $out ""
puts $out "Clock paths of the earliest and the latest sink of each clock"
puts $out ""
puts $out [join $traces \n]
foreach problem $problems {
  puts $out "Problem: $problem"
}
puts $out "$line $verdict"
close $out

puts [join $table \n]
puts [join $crossings \n]
foreach problem $problems {
  puts "Problem: $problem"
}
puts "$line $verdict"
exit [expr {$verdict eq "FAIL"}]
