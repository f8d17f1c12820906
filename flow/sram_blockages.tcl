# Routing blockages over the SRAMs while routing

# An SRAM's supply pins run north to south on Metal4, the macro grid's
# Metal5 straps cross it, and its obstructions leave narrow gaps on Metal2
# and Metal3. Global routing still counts those gaps, and took test_mode
# straight across the FIFO SRAM. The detailed router then shorted it to the
# supplies or the obstructions on every layer it tried, and could not
# repair that. These blockages close Metal2 to Metal5 over each SRAM while
# the routers run, except for a margin at its edges, where all its signal
# pins lie (0.26 um deep on Metal2). They are removed again before the
# database is written, so that no later step sees them.
proc add_sram_blockages {} {
  set block [ord::get_db_block]
  set margin [expr {2 * [$block getDefUnits]}]
  set blockages {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach name {Metal2 Metal3 Metal4 Metal5} {
      set layer [[ord::get_db_tech] findLayer $name]
      lappend blockages [odb::dbObstruction_create $block $layer \
        [expr {[$box xMin] + $margin}] [expr {[$box yMin] + $margin}] \
        [expr {[$box xMax] - $margin}] [expr {[$box yMax] - $margin}]]
    }
  }
  return $blockages
}

proc remove_sram_blockages {blockages} {
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
}
