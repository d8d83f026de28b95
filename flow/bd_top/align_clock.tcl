# ============================================================================
# align_clock.tcl  Delay buffers that align every clock group
# ============================================================================
# Sourced once the tree is built (balance_clock.tcl) and again on the routed
# top (eco_clock_align.tcl), with the procs of clock_chains.tcl loaded. Two
# globals set the depth: ::clock_align_prefix names the new buffers, and
# ::clock_align_sinks splits clk_acc and clk_fe into subtrees of at most that
# many sinks (0 keeps each tree whole at its gate output). Buffers are only
# added, so the latest group sets the target.

# Arrivals are read with test_mode at 0, so tclk does not mix in.
set_case_analysis 0 [get_ports test_mode]

# ============================================================================
# Clock subtrees
# ============================================================================
# A cell with one input and one output is a clock buffer or a delay buffer.
# Everything else on a clock net is a sink, except that a register group's
# clock gate starts a group of its own (below) and is left out.

proc clock_gate_cell {cell} {
  return [string match sg13g2_*lgcp* [get_property $cell ref_name]]
}

proc clock_passes {cell} {
  return [expr {[llength [get_pins -of_objects $cell -filter "direction == input"]] == 1 &&
                [llength [get_pins -of_objects $cell -filter "direction == output"]] == 1}]
}

proc clock_sinks {net} {
  set sinks {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[clock_passes $cell]} {
      set next [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      if {$next ne ""} {
        lappend sinks {*}[clock_sinks $next]
      }
    } elseif {![clock_gate_cell $cell]} {
      lappend sinks $pin
    }
  }
  return $sinks
}

# Register clock pins of one clock, without the clock gates' own pins
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![clock_gate_cell [get_cells -of_objects $pin]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Buffers below the net whose subtrees hold at most limit sinks, each as
# {buffer input pin, sinks}. Sinks on the upper nets themselves stay out.
proc clock_subtrees {net limit} {
  set subtrees {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {![clock_passes $cell]} {
      continue
    }
    set next [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    if {$next eq ""} {
      continue
    }
    set sinks [clock_sinks $next]
    if {[llength $sinks] == 0} {
      continue
    }
    if {$limit == 0 || [llength $sinks] <= $limit} {
      lappend subtrees [list $pin $sinks]
    } else {
      lappend subtrees {*}[clock_subtrees $next $limit]
    }
  }
  return $subtrees
}

# ============================================================================
# Groups
# ============================================================================
# Each group: the pins that measure it, the offset added to their arrival,
# and the pins ahead of which its delay goes.

set lane_view [open $::env(LANE_SLOW_LIB)]
set lane_text [read $lane_view]
close $lane_view
if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $lane_text -> lane_insertion]} {
  utl::error FLW 154 "No max_clock_tree_path in $::env(LANE_SLOW_LIB)."
}
utl::info FLW 155 "Lane insertion delay [format %.3f $lane_insertion] ns."

set groups {}

set acc_pins [register_clock_pins clk_acc]
foreach clock {clk_acc clk_fe} gate {u_acc_gate u_fe_gate} {
  set gate_pin [get_pins -hierarchical u_clk_rst?${gate}?u_cell/GCLK]
  foreach subtree [clock_subtrees [get_nets -of_objects $gate_pin] $::clock_align_sinks] {
    lassign $subtree root sinks
    set tag [expr {$::clock_align_sinks == 0 ? $clock : "${clock}_[get_full_name [get_cells -of_objects $root]]"}]
    lappend groups [list $tag $sinks 0.0 $root]
  }
}

# Each register group behind a clock gate of its own, delayed ahead of the
# gate's clock pin. The gates of clk_rst make the divided clocks and are
# not groups. A group of more than ::clock_align_gate_sinks sinks (0: no
# limit) is split into the subtrees of at most that many sinks below its
# gate: once the delay buffers ahead of the gate are taken out, the gate is
# delayed until its latest subtree meets the target, and each subtree is
# then delayed on its own, after every gate (trimmed in the same order).
# The tree builder spread the gated trees of the active and staged sets,
# whose registers lie along 2 mm of the spine, so that one subtree of the
# search space 1 active set arrived 1.05 ns after the rest of its gate's
# tree, and a delay ahead of the gate made that subtree later still (run
# top_recovery6).
set gate_limit [expr {[info exists ::clock_align_gate_sinks] ? $::clock_align_gate_sinks : 0}]
set subtree_groups {}

# The delay buffers straight ahead of a clock pin
proc gate_delay_chain {pin} {
  set chain {}
  set net [get_nets -quiet -of_objects $pin]
  while {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 1} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      break
    }
    set cell [get_cells -of_objects $driver]
    if {![regexp {^clock_(align|delay)_} [get_full_name $cell]]} {
      break
    }
    lappend chain $cell
    set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
  return $chain
}

# Each buffer's loads go onto its input net, and the buffer and its output
# net are removed.
proc remove_chain {chain} {
  foreach cell $chain {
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
}
foreach cell [get_cells -hierarchical -filter "ref_name =~ sg13g2_*lgcp*"] {
  if {[string match u_clk_rst* [get_full_name $cell]]} {
    continue
  }
  set pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  if {[lsearch -exact {clk_acc clk_fe} [lindex $clocks 0]] < 0} {
    continue
  }
  set output [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
  set sinks  [clock_sinks $output]
  if {[llength $sinks] == 0} {
    continue
  }
  if {$gate_limit == 0 || [llength $sinks] <= $gate_limit} {
    lappend groups [list "[lindex $clocks 0]_[get_full_name $cell]" $sinks 0.0 $pin]
    continue
  }
  if {![info exists ::clock_align_mode] || $::clock_align_mode ne "trim"} {
    set chain [gate_delay_chain $pin]
    remove_chain $chain
    utl::info FLW 198 "Gate [get_full_name $cell]: [llength $sinks] sinks, aligned below it; [llength $chain] delay buffers ahead of it removed."
  }
  # Registers on the gate's own output net form a group of their own.
  set direct {}
  foreach load [get_pins -quiet -of_objects $output -filter "direction == input"] {
    set load_cell [get_cells -of_objects $load]
    if {![clock_passes $load_cell] && ![clock_gate_cell $load_cell]} {
      lappend direct $load
    }
  }
  set subtrees [clock_subtrees $output $gate_limit]
  if {[llength $direct] > 0} {
    lappend subtrees [list $direct $direct]
  }
  # The gate is delayed until its latest subtree meets the target, and
  # then each subtree on its own. A trim takes from ahead of the gate only
  # what its earliest subtree is late, the excess that all its subtrees
  # share, and the rest from each subtree's own buffers: trimmed by its
  # latest subtree, the gate took its earliest subtree 0.14 ns further
  # ahead of the target, and clk_acc's skew from 0.530 to 0.674 ns
  # (run top_recovery7).
  set latest {}
  set earliest {}
  set latest_arrival -1e9
  set earliest_arrival 1e9
  foreach subtree $subtrees {
    lassign $subtree root subtree_sinks
    set arrival [median_arrival $subtree_sinks 0.0]
    if {$arrival > $latest_arrival} {
      set latest_arrival $arrival
      set latest $subtree_sinks
    }
    if {$arrival < $earliest_arrival} {
      set earliest_arrival $arrival
      set earliest $subtree_sinks
    }
  }
  set measured [expr {[info exists ::clock_align_mode] && $::clock_align_mode eq "trim" ? $earliest : $latest}]
  lappend groups [list "[lindex $clocks 0]_[get_full_name $cell]" $measured 0.0 $pin]
  foreach subtree $subtrees {
    lassign $subtree root subtree_sinks
    set tag [expr {$root eq $direct ? "[get_full_name $cell]_direct" : [get_full_name [get_cells -of_objects $root]]}]
    lappend subtree_groups [list "[lindex $clocks 0]_$tag" $subtree_sinks 0.0 $root]
  }
}

# The top's clk_vit registers, for each leaf net on its own. The lanes'
# timing views count as registers too and are left to their own groups.
set vit_nets [dict create]
foreach pin [register_clock_pins clk_vit] {
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    continue
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1 || [get_full_name [lindex $clocks 0]] ne "clk_vit"} {
    continue
  }
  dict lappend vit_nets [get_full_name [get_nets -of_objects $pin]] $pin
}
set index 0
dict for {net pins} $vit_nets {
  lappend groups [list clk_vit_$index $pins 0.0 $pins]
  incr index
}

foreach name {u_lane0 u_lane1 u_lane2 u_lane3} {
  set pin [get_pins $name/clk_vit]
  lappend groups [list $name $pin $lane_insertion $pin]
}

# pclk, which is related to no other clock, is aligned within itself: the
# registers on each leaf net of its tree, and each register group behind a
# gate of its own. With the gates hung on leaves of the pclk tree, the
# pending configuration copies behind them arrived 1.4 ns after the
# ungated APB registers, flat at the slow corner (run top_recovery5).
set pclk_groups {}
set pclk_root_pin [get_pins -hierarchical u_clk_rst?u_pclk_mux?u_cell/X]
set pclk_nets [dict create]
foreach pin [clock_sinks [get_nets -of_objects $pclk_root_pin]] {
  dict lappend pclk_nets [get_full_name [get_nets -of_objects $pin]] $pin
}
set index 0
dict for {net pins} $pclk_nets {
  lappend pclk_groups [list pclk_$index $pins 0.0 $pins]
  incr index
}
foreach cell [get_cells -hierarchical -filter "ref_name =~ sg13g2_*lgcp*"] {
  if {[string match u_clk_rst* [get_full_name $cell]]} {
    continue
  }
  set pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  if {[lindex $clocks 0] ne "pclk"} {
    continue
  }
  set sinks [clock_sinks [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]]
  if {[llength $sinks] > 0} {
    lappend pclk_groups [list "pclk_[get_full_name $cell]" $sinks 0.0 $pin]
  }
}

# The APB registers and their root, for the shift-mode alignment below
set apb_pins   [register_clock_pins pclk]
set pclk_root  [get_pins -hierarchical u_clk_rst?u_pclk_mux?u_cell/X]
set pclk_loads [get_pins -of_objects [get_nets -of_objects $pclk_root] -filter "direction == input"]

# ============================================================================
# Trimming
# ============================================================================
# With ::clock_align_mode trim (eco_clock_trim.tcl), on the wires extracted
# after an alignment, each group later than the alignment's target, which
# the database keeps, loses delay buffers (trim_group), and nothing is
# added. The alignment estimates the wires of the buffers that it adds
# before they are legalized and routed: on the routed top the chain of one
# register group was legalized into two row bands 110 um apart, its nets
# between neighbours 145 um apart were routed at 390 to 826 um, and the
# group arrived 1.4 ns after the target (run top_recovery5).
set block [ord::get_db_block]
if {[info exists ::clock_align_mode] && $::clock_align_mode eq "trim"} {
  set property [odb::dbDoubleProperty_find $block clock_align_target]
  if {$property eq "NULL"} {
    utl::error FLW 184 "No clock alignment target in the database."
  }
  set target [$property getValue]
  utl::info FLW 156 "Clock arrival target [format %.3f $target] ns, as aligned."
  set trimmed 0
  foreach group [concat $groups $subtree_groups] {
    lassign $group tag pins offset loads
    incr trimmed [trim_group $tag $pins $offset $target $loads]
  }
  set property [odb::dbDoubleProperty_find $block clock_align_target_pclk]
  if {$property ne "NULL"} {
    set pclk_target [$property getValue]
    utl::info FLW 156 "pclk arrival target [format %.3f $pclk_target] ns, as aligned."
    foreach group $pclk_groups {
      lassign $group tag pins offset loads
      incr trimmed [trim_group $tag $pins $offset $pclk_target $loads]
    }
  }
  set_case_analysis 1 [get_ports test_mode]
  incr trimmed [trim_group pclk $apb_pins 0.0 [median_arrival $acc_pins 0.0] $pclk_loads]
  unset_case_analysis [get_ports test_mode]
  utl::info FLW 185 "Delay buffers removed: $trimmed."
  return
}

# ============================================================================
# Alignment
# ============================================================================

set target 0.0
foreach group [concat $groups $subtree_groups] {
  lassign $group tag pins offset roots
  set arrival [median_arrival $pins $offset]
  utl::info FLW 153 "Group $tag: [llength $pins] sinks, arrival [format %.3f $arrival] ns."
  set target [expr {max($target, $arrival)}]
}
utl::info FLW 156 "Clock arrival target [format %.3f $target] ns."
set property [odb::dbDoubleProperty_find $block clock_align_target]
if {$property eq "NULL"} {
  odb::dbDoubleProperty_create $block clock_align_target $target
} else {
  $property setValue $target
}

foreach group [concat $groups $subtree_groups] {
  lassign $group tag pins offset loads
  delay_group $tag $pins $offset $target $loads $::clock_align_prefix
}

set pclk_target 0.0
foreach group $pclk_groups {
  lassign $group tag pins offset roots
  set arrival [median_arrival $pins $offset]
  utl::info FLW 153 "Group $tag: [llength $pins] sinks, arrival [format %.3f $arrival] ns."
  set pclk_target [expr {max($pclk_target, $arrival)}]
}
utl::info FLW 156 "pclk arrival target [format %.3f $pclk_target] ns."
set property [odb::dbDoubleProperty_find $block clock_align_target_pclk]
if {$property eq "NULL"} {
  odb::dbDoubleProperty_create $block clock_align_target_pclk $pclk_target
} else {
  $property setValue $pclk_target
}
foreach group $pclk_groups {
  lassign $group tag pins offset loads
  delay_group $tag $pins $offset $pclk_target $loads $::clock_align_prefix
}

# ============================================================================
# APB tree in shift mode
# ============================================================================
# pclk is asynchronous to the rest and needs no alignment of its own, but in
# mode shift tclk reaches the APB registers through the pclk root mux, and
# the chains pass between them and the aligned registers. The pclk tree is
# delayed at its root until tclk arrives there with the clk_acc registers.

set_case_analysis 1 [get_ports test_mode]
set shift_target [median_arrival $acc_pins 0.0]
utl::info FLW 157 "tclk at the clk_acc registers [format %.3f $shift_target] ns, at the APB registers [format %.3f [median_arrival $apb_pins 0.0]] ns."
delay_group pclk $apb_pins 0.0 $shift_target $pclk_loads $::clock_align_prefix

unset_case_analysis [get_ports test_mode]
