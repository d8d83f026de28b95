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

set port_delays 0
foreach name $::env(ECO_PORT_DELAY_PORTS) {
  set port [get_ports -quiet $name]
  if {$port eq ""} {
    utl::error FLW 210 "Port $name not found."
  }
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == output"]
  if {[llength $driver] != 1} {
    utl::error FLW 211 "Port $name has no single driving pin."
  }
  set input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
  if {[llength $input] != 1} {
    utl::error FLW 212 "Port $name is not driven by a buffer."
  }
  insert_buffer -load_pins $input -buffer_cell $::env(ECO_HOLD_CELL) \
    -buffer_name port_delay -net_name port_delay_net
  incr port_delays
}
utl::info FLW 213 "Delay cells ahead of output ports: $port_delays."
