# ============================================================================
# post_detail_route.tcl  Bank routing blockages removed
# ============================================================================

set removed 0
foreach obstruction [[ord::get_db_block] getObstructions] {
  if {[$obstruction getBBox] ne "NULL" && [[[$obstruction getBBox] getTechLayer] getName] in {Metal4 Metal5}} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
utl::info FLW 143 "Bank routing blockages removed: $removed."
