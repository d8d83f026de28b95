# ============================================================================
# rows.tcl  Row keep-outs, bank tie rows and tie cells
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set halo  [expr {round($::env(ROW_HALO) * $dbu)}]

# Regions narrower than this next to the core edge would only hold stranded rows.
set min_region [expr {15 * $dbu}]

# Removes every part of a row that overlaps one of the boxes.
proc cut_rows_at {block boxes} {
  foreach row [$block getRows] {
    set box  [$row getBBox]
    set site [$row getSite]
    set site_width [$site getWidth]
    set free [list [list [$box xMin] [$box xMax]]]
    foreach keepout $boxes {
      lassign $keepout x0 y0 x1 y1
      if {$y1 <= [$box yMin] || $y0 >= [$box yMax]} {
        continue
      }
      set next {}
      foreach span $free {
        lassign $span a b
        if {$x1 <= $a || $x0 >= $b} {
          lappend next $span
          continue
        }
        if {$x0 > $a} {
          lappend next [list $a $x0]
        }
        if {$x1 < $b} {
          lappend next [list $x1 $b]
        }
      }
      set free $next
    }
    if {[llength $free] == 1 && [lindex $free 0] eq [list [$box xMin] [$box xMax]]} {
      continue
    }
    set name   [$row getName]
    set orient [$row getOrient]
    set origin [$box xMin]
    set y      [$box yMin]
    odb::dbRow_destroy $row
    set piece 0
    foreach span $free {
      lassign $span a b
      set first [expr {($a - $origin + $site_width - 1) / $site_width}]
      set last  [expr {($b - $origin) / $site_width}]
      if {$last - $first < 1} {
        continue
      }
      odb::dbRow_create $block ${name}_$piece $site [expr {$origin + $first * $site_width}] $y \
        $orient HORIZONTAL [expr {$last - $first}] $site_width
      incr piece
    }
  }
}

# Bounding box of a set of instances, grown by the halo and pulled out to
# the core edge wherever the gap left there is too narrow for rows.
proc keepout {insts halo core min_region} {
  set x0 [expr {2**62}]
  set y0 $x0
  set x1 [expr {-$x0}]
  set y1 $x1
  foreach inst $insts {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin] - $halo)}]
    set y0 [expr {min($y0, [$box yMin] - $halo)}]
    set x1 [expr {max($x1, [$box xMax] + $halo)}]
    set y1 [expr {max($y1, [$box yMax] + $halo)}]
  }
  if {$x0 - [$core xMin] < $min_region} { set x0 [$core xMin] }
  if {$y0 - [$core yMin] < $min_region} { set y0 [$core yMin] }
  if {[$core xMax] - $x1 < $min_region} { set x1 [$core xMax] }
  if {[$core yMax] - $y1 < $min_region} { set y1 [$core yMax] }
  return [list $x0 $y0 $x1 $y1]
}

# ============================================================================
# Keep-outs
# ============================================================================

set banks [dict create]
set lanes {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $::env(BANK_SRAM) && [regexp {u_bank([0-7])\M} [$inst getName] -> index]} {
    dict set banks $index $inst
  } elseif {[regexp {^u_lane[0-3]$} [$inst getName]]} {
    lappend lanes $inst
  }
}

# The whole bank column, channels included, and the whole lane quad, with the
# channels between lanes, hold no rows.
set column [keepout [dict values $banks] $halo $core $min_region]
set quad   [keepout $lanes $halo $core $min_region]

set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}
set row_site   [[lindex [$block getRows] 0] getSite]
set row_height [$row_site getHeight]
set site_width [$row_site getWidth]

cut_rows_at $block [list $column $quad]

# ============================================================================
# Routing-only areas
# ============================================================================
# Rows stand only where the top's cells belong. Each feed strip keeps
# FEED_STRIP_ROWS rows along the lanes' port edge for the lane port
# registers, and the spine keeps rows over SPINE_ROW_WIDTH of its width. The
# rest carries wires alone, so it loses its rows and is blocked
# for the placer, which ignores missing rows.

set routing_only {}
lassign $quad quad_x0 quad_y0 quad_x1 quad_y1
if {[info exists ::env(FEED_STRIP_ROWS)]} {
  # Whole rows, counted from the first row clear of the lanes' halo
  set band  [expr {$::env(FEED_STRIP_ROWS) * $row_height}]
  set north [expr {[$core yMin] + (($quad_y1 - [$core yMin] + $row_height - 1) / $row_height) * $row_height}]
  set south [expr {[$core yMin] + (($quad_y0 - [$core yMin]) / $row_height) * $row_height}]
  lappend routing_only [list $quad_x0 [expr {$north + $band}] [$core xMax] [$core yMax]]
  lappend routing_only [list $quad_x0 [$core yMin] [$core xMax] [expr {$south - $band}]]
}
if {[info exists ::env(SPINE_ROW_WIDTH)]} {
  # The routing-only band lies on the side that SPINE_ROUTING_SIDE names.
  set spine_x0 [lindex $column 2]
  set width    [expr {round($::env(SPINE_ROW_WIDTH) * $dbu)}]
  if {$spine_x0 + $width < $quad_x0 && $::env(SPINE_ROUTING_SIDE) eq "west"} {
    lappend routing_only [list $spine_x0 [$core yMin] [expr {$quad_x0 - $width}] [$core yMax]]
  } elseif {$spine_x0 + $width < $quad_x0} {
    lappend routing_only [list [expr {$spine_x0 + $width}] [$core yMin] $quad_x0 [$core yMax]]
  }
}
cut_rows_at $block $routing_only
foreach box $routing_only {
  odb::dbBlockage_create $block {*}$box
}

# ============================================================================
# Tie rows
# ============================================================================

# Each bank has over two hundred constant pins (bit mask, BIST and delay).
# Their tie cells sit in one row along the bank's pin edge, so that no tie
# net has to cross the channel.
set gap    [expr {round($::env(BANK_TIE_GAP) * $dbu)}]
set origin [$core yMin]
set tie_rows [dict create]
set spare_ys {}
dict for {index inst} $banks {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set k [expr {([$box yMax] + $gap - $origin + $row_height - 1) / $row_height}]
  } else {
    set k [expr {([$box yMin] - $gap - $origin) / $row_height - 1}]
  }

  # The tie row must turn its PWell half to the bank. With the NWell half
  # there, the cells' NWell came 0.83 um from the NWell of the SRAM's edge
  # fill cells, against the 1.8 um of NW.b1. Rows keep the grid's
  # orientation, so that their rails carry the same nets as the spine's.
  if {[$inst getOrient] eq "MX"} {
    set wanted R0
    set step 1
  } else {
    set wanted MX
    set step -1
  }
  set y [expr {$origin + $k * $row_height}]
  if {[dict get $row_orient $y] ne $wanted} {
    set y [expr {$y + $step * $row_height}]
  }
  set outer [expr {$y + $step * $row_height}]
  set count [expr {([$box xMax] - [$core xMin]) / $site_width}]
  odb::dbRow_create $block TIE_ROW_$index $row_site [$core xMin] $y \
    $wanted HORIZONTAL $count $site_width
  dict set tie_rows $index [list $y [$core xMin] $wanted]

  # A second row, further into the channel, takes the hold buffers and
  # antenna diodes of the SRAM inputs, which found no room beside the tie
  # cells and stopped legalization after antenna repair.
  odb::dbRow_create $block TIE_ROW_${index}_OUTER $row_site [$core xMin] $outer \
    [dict get $row_orient $outer] HORIZONTAL $count $site_width
  lappend spare_ys $outer
}

# ============================================================================
# Tie cells
# ============================================================================

set tie_masters [list [lindex $::env(TIELO_CELL_AND_PORT) 0] [lindex $::env(TIEHI_CELL_AND_PORT) 0]]
set wanted [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $tie_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach load [$net getITerms] {
      set bank [lsearch -exact [dict values $banks] [$load getInst]]
      if {$bank < 0} {
        continue
      }
      set index [lindex [dict keys $banks] $bank]
      set pin_x [expr {([[$load getBBox] xMin] + [[$load getBBox] xMax]) / 2}]
      dict lappend wanted $index [list $pin_x $inst]
    }
  }
}

set tie_total 0
set placed [dict create]
dict for {index ties} $wanted {
  lassign [dict get $tie_rows $index] y row_x tie_orient
  set next_free $row_x
  foreach tie [lsort -integer -index 0 $ties] {
    lassign $tie pin_x inst
    if {[dict exists $placed $inst]} {
      continue
    }
    dict set placed $inst 1
    set width [[$inst getMaster] getWidth]
    set x [expr {$row_x + (($pin_x - $width / 2 - $row_x) / $site_width) * $site_width}]
    set x [expr {max($x, $next_free)}]
    $inst setOrient $tie_orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set next_free [expr {$x + $width}]
    incr tie_total
  }
  set bank_box [[dict get $banks $index] getBBox]
  if {$next_free > [$bank_box xMax]} {
    utl::error FLW 111 "Tie cells of bank $index run past the bank edge."
  }
}
utl::info FLW 112 "Placed $tie_total bank tie cells in [dict size $tie_rows] tie rows."

# ============================================================================
# Placement blockages
# ============================================================================

# The placer ignores missing rows, so the column and the quad are blocked as
# well. Tie rows stay open to legalization: their free sites take the
# repeaters, hold buffers and diodes of the long bank nets.
set tie_ys $spare_ys
dict for {index row} $tie_rows {
  lappend tie_ys [lindex $row 0]
}
lassign $column x0 y0 x1 y1
foreach y [lsort -integer $tie_ys] {
  if {$y > $y0} {
    odb::dbBlockage_create $block $x0 $y0 $x1 $y
  }
  set y0 [expr {$y + $row_height}]
}
odb::dbBlockage_create $block $x0 $y0 $x1 $y1
odb::dbBlockage_create $block {*}$quad

# The global placer packed the bank slices' registers into the tie rows,
# beside the SRAM pins, and left no site for the buffers and diodes that
# repair puts there later. Soft blockages keep global placement out and
# leave the rows to legalization.
foreach y $tie_ys {
  set blockage [odb::dbBlockage_create $block $x0 $y $x1 [expr {$y + $row_height}]]
  $blockage setSoft
}
