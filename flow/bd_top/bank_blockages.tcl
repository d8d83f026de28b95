# ============================================================================
# bank_blockages.tcl  Metal4 and Metal5 routing blockages over the banks
# ============================================================================
# Over a bank SRAM, Metal4 is free only between its upright supply pins and
# Metal5 carries the macro grid's stripes and their via arrays. Bank nets
# routed there ended in shorts against both, so every bank net is held to
# its channel. The blockages are removed again after detailed routing
# (post_detail_route.tcl), so that the GDS carries none.

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(BANK_SRAM)} {
    continue
  }
  set box [$inst getBBox]
  foreach name {Metal4 Metal5} {
    odb::dbObstruction_create $block [$tech findLayer $name] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    incr count
  }
}
if {$count != 16} {
  utl::error FLW 141 "Made $count bank routing blockages, expected 16."
}
utl::info FLW 142 "Bank routing blockages on Metal4 and Metal5: $count."
