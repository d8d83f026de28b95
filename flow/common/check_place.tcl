# ============================================================================
# check_place.tcl  Constraint, placement and supply checks on a placed block
# ============================================================================
# Run in a fresh openroad session with the flow's variables in the
# environment. CHECK_DB names the database in RESULTS_DIR (3_place.odb by
# default). Prints one line per check and exits non-zero on any failure.

set passed 0
set failed 0

proc result {ok name detail} {
  if { $ok } {
    incr ::passed
    puts "PASS  $name: $detail"
  } else {
    incr ::failed
    puts "FAIL  $name: $detail"
  }
}

set database $::env(RESULTS_DIR)/[expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "3_place.odb"}]
if { ![file exists $database] } {
  puts "FAIL  database: $database does not exist"
  puts "0 passed, 1 failed"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}

# ============================================================================
# Constraints
# ============================================================================
# Object queries are wrapped while the SDC is read, so that a pattern that
# matches nothing counts as a failure and not only as a warning.

set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
  rename ::$command ::unchecked_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set objects [uplevel 1 [list ::unchecked_COMMAND {*}$args]]
    if { [llength $objects] == 0 && "-quiet" ni $args } {
      lappend ::unmatched "COMMAND $args"
    }
    return $objects
  }]
}
set sdc_error [catch { source $::env(TIMING_SDC_FILE) } message]
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
  rename ::$command ""
  rename ::unchecked_$command ::$command
}

if { $sdc_error } {
  result 0 sdc_read "[file tail $::env(TIMING_SDC_FILE)]: $message"
} else {
  result 1 sdc_read [file tail $::env(TIMING_SDC_FILE)]
}
result [expr {[llength $unmatched] == 0}] sdc_matches \
  "[llength $unmatched] queries match nothing [lrange $unmatched 0 4]"
# Registers on several clocks are left out, since a flow SDC may time the
# shift and functional clocks together. Inputs named in UNTIMED_INPUTS are
# bounded by set_max_delay alone and need no input delay.
set untimed [expr {[info exists ::env(UNTIMED_INPUTS)] ? $::env(UNTIMED_INPUTS) : ""}]
set inputs_report [file join $::env(OBJECTS_DIR) check_setup_inputs.txt]
check_setup -verbose -no_input_delay > $inputs_report
set report_file [open $inputs_report]
set missing {}
foreach line [split [read $report_file] "\n"] {
  if {[regexp {^\s+(\S+)\s*$} $line -> port] && $port ni $untimed} {
    lappend missing $port
  }
}
close $report_file
set others_clean [check_setup -verbose -no_output_delay -no_clock -unconstrained_endpoints -loops -generated_clocks]
result [expr {$others_clean && [llength $missing] == 0}] constrained \
  "check_setup (unconstrained endpoints, missing delays, unclocked registers, loops); [llength $missing] inputs without delay [lrange $missing 0 4]"

# ============================================================================
# Placement
# ============================================================================
set unplaced 0
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } {
    incr unplaced
  }
}
result [expr {$unplaced == 0}] placed "$unplaced instances unplaced"

set placement_error [catch { check_placement -verbose } message]
result [expr {!$placement_error}] legal \
  [expr {$placement_error ? "check_placement: $message" : "check_placement clean"}]

# ============================================================================
# Macros
# ============================================================================
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
proc box_of {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

foreach inst $macros {
  lassign [box_of $inst] lx ly ux uy
  lassign [$inst getLocation] x y
  set problems {}
  if { [$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER} } {
    lappend problems "status [$inst getPlacementStatus]"
  }
  if { $lx < [$core xMin] || $ly < [$core yMin] || $ux > [$core xMax] || $uy > [$core yMax] } {
    lappend problems "outside the core"
  }
  if { $grid > 0 && ($x % $grid != 0 || $y % $grid != 0) } {
    lappend problems "off the manufacturing grid"
  }
  foreach other $macros {
    lassign [box_of $other] other_lx other_ly other_ux other_uy
    if { $other != $inst && $lx < $other_ux && $other_lx < $ux && $ly < $other_uy && $other_ly < $uy } {
      lappend problems "overlaps [$other getName]"
    }
  }
  result [expr {[llength $problems] == 0}] "macro [$inst getName]" \
    [expr {[llength $problems] ? [join $problems ", "] : "placed, inside the core, on grid, no overlap"}]
}

# ============================================================================
# Supplies
# ============================================================================
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL" } {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result [expr {[llength $floating] == 0}] supply_pins \
  "[llength $floating] supply pins unconnected [lrange $floating 0 4]"

foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  set grid_error [catch { check_power_grid -net [$net getName] } message]
  result [expr {!$grid_error && $message == 1}] "grid [$net getName]" \
    [expr {$grid_error ? $message : "check_power_grid clean"}]
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
