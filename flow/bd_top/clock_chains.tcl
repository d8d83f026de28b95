# ============================================================================
# clock_chains.tcl  Placed buffer chains for clock trunks and branches
# ============================================================================

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Points about step um apart along an L-shaped path, in um. The path runs
# along the first axis (x or y) and then along the other.
proc path_points {x0 y0 x1 y1 first step} {
  set run_x  [expr {abs($x1 - $x0)}]
  set run_y  [expr {abs($y1 - $y0)}]
  set sign_x [expr {$x1 >= $x0 ? 1 : -1}]
  set sign_y [expr {$y1 >= $y0 ? 1 : -1}]
  set length [expr {$run_x + $run_y}]
  set count  [expr {max(1, int(ceil($length / $step)))}]
  set first_run [expr {$first eq "x" ? $run_x : $run_y}]
  set points {}
  for {set index 0} {$index < $count} {incr index} {
    set distance [expr {($index + 0.5) * $length / $count}]
    set rest     [expr {$distance - $first_run}]
    if {$first eq "x"} {
      if {$rest <= 0} {
        lappend points [list [expr {$x0 + $sign_x * $distance}] $y0]
      } else {
        lappend points [list $x1 [expr {$y0 + $sign_y * $rest}]]
      }
    } else {
      if {$rest <= 0} {
        lappend points [list $x0 [expr {$y0 + $sign_y * $distance}]]
      } else {
        lappend points [list [expr {$x0 + $sign_x * $rest}] $y1]
      }
    }
  }
  return $points
}

# A chain of buffers at the given points, from source_net to the loads,
# which are moved off source_net. Every net of the chain gets the rule, if
# one is given.
# Nets and buffers are named apart, since a netlist that gives a wire and a
# cell one name cannot be read back (Yosys stops on it).
proc build_chain {tag source_net loads points master rule} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  foreach load $loads {
    $load disconnect
  }
  set driver_net $source_net
  set index 0
  foreach point $points {
    lassign $point x y
    set inst [odb::dbInst_create $block $master "${tag}_$index"]
    set next [odb::dbNet_create $block "${tag}_net_$index"]
    $next setSigType CLOCK
    if {$rule ne ""} {
      $next setNonDefaultRule $rule
    }
    [$inst findITerm A] connect $driver_net
    [$inst findITerm X] connect $next
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    set driver_net $next
    incr index
  }
  foreach load $loads {
    $load connect $driver_net
  }
  return $index
}

# ============================================================================
# Clock arrivals
# ============================================================================

proc median_arrival {pins offset} {
  set values {}
  foreach pin $pins {
    lappend values [get_property $pin arrival_max_rise]
  }
  set values [lsort -real $values]
  return [expr {[lindex $values [expr {[llength $values] / 2}]] + $offset}]
}

# Buffers ahead of the loads, then ahead of each new buffer, until the
# group's median arrival is within the tolerance of the target or one more
# buffer would overshoot it by more than it gains.
proc delay_group {tag pins offset target loads {prefix clock_delay}} {
  # Names keep letters, digits and underscores only. Nets named after a
  # gate's cell took the STA's escaped brackets into the database, and
  # sign-off's parasitics did not match them (70 nets, run top_recovery4).
  set tag [regsub -all {[^A-Za-z0-9_]} $tag _]
  set arrival [median_arrival $pins $offset]
  set step    0.0
  set count   0
  while {$target - $arrival > max($step / 2, $::env(CLOCK_BALANCE_TOLERANCE))} {
    set buffer [insert_buffer -buffer_cell $::env(CLOCK_BALANCE_BUFFER) -load_pins $loads \
      -buffer_name "${prefix}_${tag}_$count" -net_name "${prefix}_${tag}_$count"]
    set loads [get_pins "[get_full_name $buffer]/A"]
    set previous $arrival
    set arrival  [median_arrival $pins $offset]
    set step     [expr {$arrival - $previous}]
    incr count
    if {$count > $::env(CLOCK_BALANCE_LIMIT)} {
      utl::error FLW 151 "Group $tag needs more than $::env(CLOCK_BALANCE_LIMIT) delay buffers."
    }
  }
  utl::info FLW 152 "Group $tag: $count delay buffers, arrival [format %.3f $arrival] ns against [format %.3f $target] ns."
}
