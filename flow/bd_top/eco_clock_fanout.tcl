# ============================================================================
# eco_clock_fanout.tcl  Clock nets brought within the fanout limit
# ============================================================================
# Sourced by eco.tcl in a round of its own. The resizer leaves clock nets
# alone, and in run top_recovery6 the tree builder's net
# clknet_4_14_0_u_apb.stage_clk had 9 loads against the Liberty limit of
# 8 (CLOCK_FANOUT_LIMIT) once the antenna repair had put a diode on it.
# Such a net first loses the tree builder's dummy loads (clkload*, cells
# whose output drives nothing), which only balanced its delay; if it is
# still over, its farthest loads that are no diode move to a
# CLOCK_SINK_BUFFER beside them.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set limit $::env(CLOCK_FANOUT_LIMIT)

proc fanout_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nets over the limit, collected before any change
set over {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > $limit} {
    lappend over [$net getName]
  }
}

set dummies 0
set buffers 0
foreach name $over {
  set net [$block findNet $name]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set excess [expr {[llength $loads] - $limit}]
  utl::info FLW 195 "Clock net $name: [llength $loads] loads against $limit."

  # Dummy loads
  set kept {}
  foreach iterm $loads {
    set inst [$iterm getInst]
    set driven 0
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        set driven 1
      }
    }
    if {$excess > 0 && [string match clkload* [$inst getName]] && !$driven} {
      utl::info FLW 196 "Dummy load [$inst getName] taken off $name."
      delete_instance [get_cells [$inst getName]]
      incr excess -1
      incr dummies
    } else {
      lappend kept $iterm
    }
  }
  if {$excess <= 0} {
    continue
  }

  # Farthest loads onto a buffer of their own
  set driver [$net getFirstOutput]
  set origin [fanout_centre [$driver getInst]]
  set far {}
  foreach iterm $kept {
    set inst [$iterm getInst]
    if {[string match *antenna* [[$inst getMaster] getName]]} {
      continue
    }
    set at [fanout_centre $inst]
    lappend far [list $iterm [expr {abs([lindex $at 0] - [lindex $origin 0]) + abs([lindex $at 1] - [lindex $origin 1])}] $at]
  }
  set far [lrange [lsort -real -decreasing -index 1 $far] 0 $excess]
  set sta_pins [dict create]
  foreach pin [get_pins -of_objects [get_nets $name]] {
    dict set sta_pins [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]/[get_property $pin lib_pin_name] $pin
  }
  set pins {}
  set x 0.0
  set y 0.0
  foreach load $far {
    set iterm [lindex $load 0]
    lappend pins [dict get $sta_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set x [expr {$x + [lindex $load 2 0]}]
    set y [expr {$y + [lindex $load 2 1]}]
  }
  set count [llength $far]
  set buffer [insert_buffer -buffer_cell $::env(CLOCK_SINK_BUFFER) -load_pins $pins \
                -location [list [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}]] \
                -buffer_name clock_fanout -net_name clock_fanout]
  [[[sta::sta_to_db_inst $buffer] findITerm X] getNet] setSigType CLOCK
  incr buffers
}
utl::info FLW 197 "Clock nets over the fanout limit: [llength $over]; dummy loads taken off: $dummies; buffers: $buffers."
