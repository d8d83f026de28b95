# ============================================================================
# eco_port_delay.tcl  Delay cells ahead of named output ports
# ============================================================================
# Sourced by eco.tcl in a round of its own. Flat timing reads the hand-off
# SDC, whose port budgets count from the mean clock arrival at the top's
# registers, while sign-off and the rounds count them from one register near
# that mean. The two differ by about the 5% derate on that arrival, 0.1 ns at
# the fast corner, so an output that met hold by less at sign-off can miss
# it flat. Each port in ECO_PORT_DELAY_PORTS gets an ECO_HOLD_CELL ahead of
# the buffer that drives it.

set block [ord::get_db_block]
set port_delays 0
foreach name $::env(ECO_PORT_DELAY_PORTS) {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 210 "Port $name not found."
  }
  set driver [[$bterm getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    utl::error FLW 211 "Port $name has no driving pin."
  }
  set inst [$driver getInst]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs [[$iterm getMTerm] getName]
    }
  }
  if {[llength $inputs] != 1} {
    utl::error FLW 212 "Port $name is not driven by a buffer."
  }
  insert_buffer -load_pins [get_pins [$inst getName]/[lindex $inputs 0]] \
    -buffer_cell $::env(ECO_HOLD_CELL) -buffer_name port_delay -net_name port_delay_net
  incr port_delays
}
utl::info FLW 213 "Delay cells ahead of output ports: $port_delays."
