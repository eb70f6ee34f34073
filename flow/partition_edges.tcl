# A via from M7 down to M6 on the first M7 track inside a partition's west or east edge
# lands in the abstract's M6 obstruction, and the detailed router left such shorts at
# x = 129.41 um (top run 25). The M7 tracks along each side edge are blocked for the
# detailed router only: seen by the global router, the blockages held it in its overflow
# iterations for over 40 minutes (top run 29).
proc block_partition_edges {} {
  global partition_edge_blockage_um partition_master
  set blockages {}
  if {![info exists partition_edge_blockage_um]} {
    return $blockages
  }
  set block [ord::get_db_block]
  set half [expr {round($partition_edge_blockage_um * [$block getDbUnitsPerMicron])}]
  set m7 [[ord::get_db_tech] findLayer M7]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} {
      set box [$inst getBBox]
      foreach edge [list [$box xMin] [$box xMax]] {
        lappend blockages [odb::dbObstruction_create $block $m7 [expr {$edge - $half}] [$box yMin] \
                             [expr {$edge + $half}] [$box yMax]]
      }
    }
  }
  return $blockages
}

proc unblock_partition_edges {blockages} {
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
}
