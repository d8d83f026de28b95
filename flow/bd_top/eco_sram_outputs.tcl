# ============================================================================
# eco_sram_outputs.tcl  Buffers at loaded SRAM data outputs
# ============================================================================
# Sign-off's extraction read up to 1.4% more load on an SRAM data output
# than the rounds' own (64.92 fF against the 64 fF limit in run top_pass7,
# where the rounds had seen none over). Every bank output whose load is
# over ECO_SRAM_LOAD_MAX (pF) here gets a buffer at the pin.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set sram_buffers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(BANK_SRAM)} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
      continue
    }
    # Load as the report gives it, the larger figure of a range
    sta::redirect_string_begin
    report_net -digits 5 [$net getName]
    set report [sta::redirect_string_end]
    if {![regexp {Total capacitance:\s+(\S+)} $report -> load]} {
      utl::error FLW 180 "No total capacitance for net [$net getName]."
    }
    set load [lindex [split $load -] end]
    if {$load <= $::env(ECO_SRAM_LOAD_MAX)} {
      continue
    }

    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set loads [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
    insert_buffer -buffer_cell $::env(ECO_PIN_BUFFER) -load_pins $loads -location [list $x $y] \
      -buffer_name sram_buffer -net_name sram_net
    incr sram_buffers
  }
}
utl::info FLW 181 "Buffers at SRAM data outputs: $sram_buffers."
