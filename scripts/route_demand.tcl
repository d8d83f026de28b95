# ============================================================================
# route_demand.tcl  Global-route guides per bin, and macro outlines
# ============================================================================
# Writes the die box, each block instance's box and, for each 20 um bin,
# the number of signal and clock guides that cross it, for demand_png.py.
# Run in openroad with DEMAND_DB (a database with guides, 5_1_grt.odb or
# later) and DEMAND_OUT set.

read_db $::env(DEMAND_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set bin   [expr {20 * $dbu}]
set out   [open $::env(DEMAND_OUT) w]

set die [$block getDieArea]
puts $out "die [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $out "macro [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]\
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
  }
}

set count  [dict create]
set guides 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    incr guides
    for {set i [expr {[$box xMin] / $bin}]} {$i <= ([$box xMax] - 1) / $bin} {incr i} {
      for {set j [expr {[$box yMin] / $bin}]} {$j <= ([$box yMax] - 1) / $bin} {incr j} {
        dict incr count "$i $j"
      }
    }
  }
}
if {$guides == 0} {
  puts stderr "route_demand: $::env(DEMAND_DB) holds no guides"
  exit 1
}
dict for {key value} $count {
  puts $out "bin $key $value"
}
close $out
puts "route_demand: $guides guides in [dict size $count] bins"
