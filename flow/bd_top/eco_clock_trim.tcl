# ============================================================================
# eco_clock_trim.tcl  Delay buffers taken out of late clock groups
# ============================================================================
# Sourced by eco.tcl in a round of its own after an alignment round and its
# route. Every group is measured on the extracted wires against the target
# that the alignment kept in the database, and a late group loses delay
# buffers (align_clock.tcl, trim mode).

source $::env(CLOCK_CHAINS_TCL)

# The delay buffers of a group. A chain lies above the loads (a gate's or a
# lane's clock pin, or the registers of a leaf net), or below them where
# the group's loads are the input of a subtree whose top the alignment
# delayed. A chain buffer is named clock_align_* or clock_delay_*, and the
# walk keeps to nets with one load, so that it stays on the group's own
# chain. The group's tag is not used: a subtree's tag names the top buffer
# that the alignment put above it.
proc chain_cell {cell} {
  return [regexp {^clock_(align|delay)_} [get_full_name $cell]]
}

proc group_chain {tag loads} {
  set chain {}
  # Above the loads
  set net [get_nets -quiet -of_objects [lindex $loads 0]]
  while {$net ne ""} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      break
    }
    set cell [get_cells -of_objects $driver]
    if {![chain_cell $cell]} {
      break
    }
    lappend chain $cell
    set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] != 1} {
      break
    }
  }
  # Below the loads
  if {[llength $loads] == 1} {
    set cell [get_cells -of_objects [lindex $loads 0]]
    while {[chain_cell $cell]} {
      lappend chain $cell
      set net  [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      set next [get_pins -quiet -of_objects $net -filter "direction == input"]
      if {[llength $next] != 1} {
        break
      }
      set cell [get_cells -of_objects $next]
    }
  }
  return $chain
}

# A group that arrives later than the target by more than the tolerance
# loses delay buffers, those that take the most delay first, while the
# delay removed stays within the excess. A buffer's delay is read from its
# input to the next stage's input, with the wire it drives, on the
# extracted wires; its loads then hang on its input net, which the round
# routes again. The new route is shorter than the two it replaces, so the
# group gains a little more than the delay removed: the scheduler's record
# group, 1.36 ns late, lost 1.44 ns of buffers and arrived 0.34 ns early
# when up to the tolerance beyond the excess was allowed (run
# top_recovery5).
proc trim_group {tag pins offset target loads} {
  set arrival [median_arrival $pins $offset]
  set excess  [expr {$arrival - $target}]
  if {$excess <= $::env(CLOCK_BALANCE_TOLERANCE)} {
    return 0
  }
  set delays {}
  foreach cell [group_chain $tag $loads] {
    set input  [get_pins -of_objects $cell -filter "direction == input"]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set next   [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
    set delay  [expr {[get_property [lindex $next 0] arrival_max_rise] - [get_property $input arrival_max_rise]}]
    lappend delays [list $delay $cell]
  }
  set removed 0
  set gained  0.0
  foreach entry [lsort -real -decreasing -index 0 $delays] {
    lassign $entry delay cell
    if {$excess - $gained <= $::env(CLOCK_BALANCE_TOLERANCE) || $gained + $delay > $excess} {
      continue
    }
    remove_chain [list $cell]
    set gained [expr {$gained + $delay}]
    incr removed
  }
  utl::info FLW 183 [format "Group %s: %.3f ns late, %d delay buffers removed, about %.3f ns." $tag $excess $removed $gained]
  return $removed
}

set ::clock_align_prefix     clock_align
set ::clock_align_sinks      $::env(CLOCK_ALIGN_SINKS)
set ::clock_align_gate_sinks $::env(CLOCK_ALIGN_GATE_SINKS)
set ::clock_align_mode       trim
source $::env(CLOCK_ALIGN_TCL)
