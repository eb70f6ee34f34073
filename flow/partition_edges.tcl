# A net that comes down from M7 onto M6 beside a partition must do so in the channel. On
# an M7 track just inside the partition's west or east edge, its M6 wire runs into the
# abstract's M6 obstruction, and the detailed router left such shorts at x = 129.41 um
# (top runs 25 and 32). The M7 tracks in a strip inside each side edge are blocked while
# the routers run, wider than a routing cell (0.57 um), so that no cell at the edge offers
# M7 over the partition. The blockages are taken out again before the database is written.
proc block_partition_edges {} {
  global partition_edge_blockage_um partition_master
  set blockages {}
  if {![info exists partition_edge_blockage_um]} {
    return $blockages
  }
  set block [ord::get_db_block]
  set width [expr {round($partition_edge_blockage_um * [$block getDbUnitsPerMicron])}]
  set m7 [[ord::get_db_tech] findLayer M7]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} {
      set box [$inst getBBox]
      lappend blockages [odb::dbObstruction_create $block $m7 [$box xMin] [$box yMin] \
                           [expr {[$box xMin] + $width}] [$box yMax]]
      lappend blockages [odb::dbObstruction_create $block $m7 [expr {[$box xMax] - $width}] [$box yMin] \
                           [$box xMax] [$box yMax]]
    }
  }
  return $blockages
}

proc unblock_partition_edges {blockages} {
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
}
