# ============================================================================
# eco_clock_late.tcl  Delay buffers out of subtrees with late sinks
# ============================================================================
# Sourced by eco.tcl in a round of its own, after the repair rounds. The
# alignment sets each subtree by its median, and the later rounds put sink
# buffers at the far ends of long tree nets, so a few sinks of a subtree can
# come late while the rest are on time. On run top_commit1 the sinks of the
# search space 0 active set 700 um south of their fourth-level buffer, and
# DCI FIFO entries behind sink buffers, spread clk_acc over 0.747 ns flat at
# the slow corner against the limit of 0.7 ns.
#
# For each clock in CLOCK_LATE_CLOCKS, a chain of delay buffers ahead of a
# subtree whose latest sink lies more than CLOCK_LATE_SPREAD after the
# clock's earliest sink loses buffers, longest first, until the excess is
# gone, as long as the subtree's earliest sink stays after the clock's.
# Smaller subtrees go first, and what a chain gains counts for the chains
# above it.

proc late_chain_cell {cell} {
  return [regexp {^clock_(align|delay)_} [get_full_name $cell]]
}

proc late_passes {cell} {
  return [expr {[llength [get_pins -of_objects $cell -filter "direction == input"]] == 1 &&
                [llength [get_pins -of_objects $cell -filter "direction == output"]] == 1}]
}

proc late_gate {cell} {
  return [string match sg13g2_*lgcp* [get_property $cell ref_name]]
}

# Register clock pins below a net, through buffers and clock gates
proc late_sinks {net} {
  set sinks {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[late_gate $cell] && [get_property $pin lib_pin_name] eq "CLK"} {
      set next [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    } elseif {[late_passes $cell]} {
      set next [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    } else {
      if {![late_gate $cell]} {
        lappend sinks $pin
      }
      continue
    }
    if {$next ne ""} {
      lappend sinks {*}[late_sinks $next]
    }
  }
  return $sinks
}

# Each buffer's loads go onto its input net, and the buffer and its output
# net are removed.
proc late_remove {cell} {
  set inst    [sta::sta_to_db_inst $cell]
  set in_net  [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm X] getNet]
  set moved {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend moved $iterm
    }
  }
  odb::dbInst_destroy $inst
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $in_net
  }
  odb::dbNet_destroy $out_net
}

set late_removed 0
foreach clock $::env(CLOCK_LATE_CLOCKS) {
  set arrival [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![late_gate [get_cells -of_objects $pin]]} {
      dict set arrival [get_full_name $pin] [get_property $pin arrival_max_rise]
    }
  }
  if {[dict size $arrival] == 0} {
    utl::error FLW 214 "No register clock pins of $clock."
  }
  set earliest [tcl::mathfunc::min {*}[dict values $arrival]]
  set limit    [expr {$earliest + $::env(CLOCK_LATE_SPREAD)}]

  # The last buffer of each chain, with the sinks below it
  set chains {}
  foreach cell [get_cells -quiet clock_*] {
    if {![late_chain_cell $cell]} {
      continue
    }
    set output [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    set loads  [get_pins -quiet -of_objects $output -filter "direction == input"]
    if {[llength $loads] == 1 && [late_chain_cell [get_cells -of_objects $loads]]} {
      continue
    }
    set sinks {}
    foreach pin [late_sinks $output] {
      if {[dict exists $arrival [get_full_name $pin]]} {
        lappend sinks [get_full_name $pin]
      }
    }
    if {[llength $sinks] > 0} {
      lappend chains [list [llength $sinks] $cell $sinks]
    }
  }

  foreach entry [lsort -integer -index 0 $chains] {
    lassign $entry count last sinks
    set times  [lmap pin $sinks { dict get $arrival $pin }]
    set excess [expr {[tcl::mathfunc::max {*}$times] - $limit}]
    set room   [expr {[tcl::mathfunc::min {*}$times] - $earliest}]
    if {$excess <= 0} {
      continue
    }

    # The chain from its last buffer back, while each link feeds only the next
    set delays {}
    set cell $last
    while {1} {
      set input  [get_pins -of_objects $cell -filter "direction == input"]
      set output [get_pins -of_objects $cell -filter "direction == output"]
      set next   [lindex [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] 0]
      lappend delays [list [expr {[get_property $next arrival_max_rise] - [get_property $input arrival_max_rise]}] $cell]
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
      if {[llength $driver] != 1 || [llength [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == input"]] != 1} {
        break
      }
      set cell [get_cells -of_objects $driver]
      if {![late_chain_cell $cell]} {
        break
      }
    }

    set root [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $last -filter "direction == output"]] -filter "direction == input"]
    set root [get_full_name [get_cells -of_objects [lindex $root 0]]]
    set gained 0.0
    set removed 0
    foreach link [lsort -real -decreasing -index 0 $delays] {
      lassign $link delay cell
      if {$gained >= $excess || $gained + $delay > $room} {
        continue
      }
      late_remove $cell
      set gained [expr {$gained + $delay}]
      incr removed
    }
    if {$removed > 0} {
      foreach pin $sinks {
        dict set arrival $pin [expr {[dict get $arrival $pin] - $gained}]
      }
      incr late_removed $removed
    }
    utl::info FLW 215 [format "Chain ahead of %s (%s, %d sinks): latest %.3f ns late, %d delay buffers removed, about %.3f ns." \
      $root $clock $count $excess $removed $gained]
  }
}
utl::info FLW 216 "Delay buffers removed from subtrees with late sinks: $late_removed."
