# ============================================================================
# corner_spef.tcl  Extracted parasitics scaled to a sign-off corner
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
