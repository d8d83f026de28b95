# ============================================================================
# corner_spef.tcl  Corner parasitics and limit checks for repair rounds
# ============================================================================
# The flow extracts nominal parasitics. Sign-off times its slow corner with
# maximum and its fast corner with minimum RC, which the kit's flow rules
# give as scaled units in the SPEF header. SPEF_SCALE_<CORNER> holds the
# capacitance and resistance factors of that corner ("1.0 1.0" or unset
# reads the file as it is).

proc read_corner_spef {corner spef} {
  set name SPEF_SCALE_[string toupper $corner]
  if {![info exists ::env($name)]} {
    read_spef -corner $corner $spef
    return
  }
  lassign $::env($name) c_scale r_scale
  set scaled [file rootname $spef]_$corner.spef
  set in  [open $spef r]
  set out [open $scaled w]

  # Units are in the header, ahead of the first net.
  set units 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
      set line "*C_UNIT [expr {$value * $c_scale}] $unit"
      incr units
    } elseif {[regexp {^\*R_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
      set line "*R_UNIT [expr {$value * $r_scale}] $unit"
      incr units
    }
    puts $out $line
    if {$units == 2} {
      break
    }
  }
  if {$units != 2} {
    close $in
    close $out
    utl::error FLW 170 "No C_UNIT and R_UNIT lines in the header of $spef."
  }
  fcopy $in $out
  close $in
  close $out

  utl::info FLW 171 "Parasitics at $corner scaled by $c_scale (C) and $r_scale (R): $scaled."
  read_spef -corner $corner $scaled
}

# ============================================================================
# Nets near their limits
# ============================================================================
# Signal nets with a pin over its slew or capacitance limit less a margin in
# percent, by name. The resizer finds such pins on the extracted wires but
# plans its repeaters on a Steiner estimate, which misses a routed detour,
# so a repair round can leave them inside its own margin.
proc nets_over_limits {slew_margin cap_margin} {
  set block [ord::get_db_block]
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_count 1000000 -digits 4
  set report [sta::redirect_string_end]

  set nets {}
  set share 1.0
  foreach line [split $report "\n"] {
    if {$line eq "max slew"} {
      set share [expr {1 - $slew_margin / 100.0}]
    } elseif {$line eq "max capacitance"} {
      set share [expr {1 - $cap_margin / 100.0}]
    }
    if {![regexp {^(\S+)/(\S+)\s+(\S+)\s+(\S+)\s+\S+ \((VIOLATED|MET)\)} $line -> inst_name pin_name limit value]
        || $value <= $share * $limit} {
      continue
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map [list \[ \\\[ \] \\\]] $inst_name]]
    }
    if {$inst eq "NULL" || [set iterm [$inst findITerm $pin_name]] eq "NULL" || [set net [$iterm getNet]] eq "NULL"} {
      utl::error FLW 162 "Pin $inst_name/$pin_name of the limit report not found."
    }
    if {[$net getSigType] ne "CLOCK" && [lsearch -exact $nets [$net getName]] < 0} {
      lappend nets [$net getName]
    }
  }
  return $nets
}
