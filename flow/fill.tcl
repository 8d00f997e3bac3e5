# Band blockages off before fill
# band.tcl's hard blockages keep placement, repair and the antenna diodes out of the band's free sites.
# Filler placement honours them as well, which leaves the n-well of each cell between two blocked
# stretches without a tap, so they go once the last cell is placed.
set block [ord::get_db_block]
set band_top [expr {[[$block getCoreArea] yMin] + round($::env(FTM_BAND_HEIGHT) * [$block getDbUnitsPerMicron])}]
set removed 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [[$blockage getBBox] yMax] <= $band_top} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
puts "Removed $removed band blockages before fill"
