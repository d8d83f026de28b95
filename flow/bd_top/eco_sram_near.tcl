# ============================================================================
# eco_sram_near.tcl  Buffers in the tie rows next to loaded SRAM outputs
# ============================================================================
# Sourced by eco.tcl in a round of its own, after the SRAM round. Under a
# bank SRAM's pin edge lie only its two tie rows, full but for the gaps
# between tie cells (3.36 um once the fillers are out), and the SRAM round's
# sg13g2_buf_4 (3.84 um) at a data output was legalized up to 316 um along
# the tie row, so the output still drove 0.07 to 0.08 pF against its 0.064
# pF limit at the slow corner (u_bank5 A_DOUT[42] and A_DOUT[48] after the
# twelfth round of run top_recovery6). Every bank output whose load is over
# ECO_SRAM_LOAD_MAX here gets an ECO_SRAM_NEAR_BUFFER, narrow enough for
# such a gap, in the gap of a row within ECO_SRAM_NEAR_ROWS um of the pin
# nearest to it, ahead of all the output's loads.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $::env(ECO_SRAM_NEAR_BUFFER)]
set width  [$master getWidth]
set reach  [expr {$::env(ECO_SRAM_NEAR_ROWS) * $dbu}]

# Occupied spans of each row near the banks, from the placed cells
proc row_spans {row} {
  set box [$row getBBox]
  set spans {}
  foreach inst [[ord::get_db_block] getInsts] {
    set b [$inst getBBox]
    if {[$b yMin] >= [$box yMax] || [$b yMax] <= [$box yMin] || [$b xMax] <= [$box xMin] || [$b xMin] >= [$box xMax]} {
      continue
    }
    lappend spans [list [$b xMin] [$b xMax]]
  }
  return [lsort -integer -index 0 $spans]
}

set near_buffers 0
set span_cache [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(BANK_SRAM)} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
      continue
    }
    sta::redirect_string_begin
    report_net -digits 5 [$net getName]
    set report [sta::redirect_string_end]
    if {![regexp {Total capacitance:\s+(\S+)} $report -> load]} {
      utl::error FLW 182 "No total capacitance for net [$net getName]."
    }
    set load [lindex [split $load -] end]
    if {$load <= $::env(ECO_SRAM_LOAD_MAX)} {
      continue
    }
    set pin_box [$iterm getBBox]
    set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

    # The nearest gap that takes the buffer, on the rows' site grid
    set best ""
    foreach row [$block getRows] {
      set box [$row getBBox]
      set dy [expr {min(abs([$box yMin] - $py), abs([$box yMax] - $py))}]
      if {$dy > $reach || [$box xMax] < $px - $reach || [$box xMin] > $px + $reach} {
        continue
      }
      set name [$row getName]
      if {![dict exists $span_cache $name]} {
        dict set span_cache $name [row_spans $row]
      }
      set site [[$row getSite] getWidth]
      set origin [lindex [$row getOrigin] 0]
      set cursor [$box xMin]
      foreach span [concat [dict get $span_cache $name] [list [list [$box xMax] [$box xMax]]]] {
        lassign $span low high
        set start [expr {$origin + (($cursor - $origin + $site - 1) / $site) * $site}]
        if {$low - $start >= $width} {
          # The buffer's position inside the gap that lies nearest the pin
          set x [expr {max($start, min($low - $width, $px - $width / 2))}]
          set x [expr {$origin + (($x - $origin) / $site) * $site}]
          if {$x < $start} {
            set x $start
          }
          set distance [expr {abs($x + $width / 2 - $px) + $dy}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $x [$box yMin] $name]
          }
        }
        set cursor [expr {max($cursor, $high)}]
      }
    }
    if {$best eq ""} {
      utl::warn FLW 183 "No gap for a buffer within $::env(ECO_SRAM_NEAR_ROWS) um of [$inst getName]/[[$iterm getMTerm] getName]."
      continue
    }
    lassign $best distance x y row_name
    set loads [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
    set buffer [insert_buffer -buffer_cell $::env(ECO_SRAM_NEAR_BUFFER) -load_pins $loads \
                  -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                  -buffer_name sram_near -net_name sram_near_net]
    # The gap is taken for the next output of the same row.
    set db_buffer [sta::sta_to_db_inst $buffer]
    dict lappend span_cache $row_name [list $x [expr {$x + $width}]]
    dict set span_cache $row_name [lsort -integer -index 0 [dict get $span_cache $row_name]]
    incr near_buffers
    utl::info FLW 184 "[$inst getName]/[[$iterm getMTerm] getName] ([format %.4f $load] pF): buffer in row $row_name at [format %.2f [expr {double($x) / $dbu}]] um, [format %.1f [expr {double($distance) / $dbu}]] um from the pin."
  }
}
utl::info FLW 185 "Buffers next to SRAM data outputs: $near_buffers."
