# A net that comes down from M7 onto M6 beside a partition must do so in the channel. On
# an M7 track just inside the partition's M6 obstruction, its M6 wire runs into that
# obstruction, and the routers left such shorts at the west edges (top runs 25 and 32).
# The obstruction stops 1.08 um short of the partition's east edge, and sign-off found a
# via in that margin touching it (release run 1). So M7 is blocked from each side edge to
# 0.6 um inside the obstruction, wider than a routing cell (0.57 um), while the routers
# run. The blockages are taken out again before the database is written.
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
    set master [$inst getMaster]
    if {[$master getName] ne $partition_master} {
      continue
    }
    if {[$inst getOrient] ne "R0"} {
      error "partition_edges: [$inst getName] is not in R0"
    }
    set left {}
    set right {}
    foreach shape [$master getObstructions] {
      if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq "M6"} {
        lappend left [$shape xMin]
        lappend right [$shape xMax]
      }
    }
    if {![llength $left]} {
      error "partition_edges: $partition_master has no M6 obstruction"
    }
    lassign [$inst getOrigin] x y
    set box [$inst getBBox]
    set obstruction_west [expr {$x + [tcl::mathfunc::min {*}$left]}]
    set obstruction_east [expr {$x + [tcl::mathfunc::max {*}$right]}]
    lappend blockages [odb::dbObstruction_create $block $m7 [$box xMin] [$box yMin] \
                         [expr {$obstruction_west + $width}] [$box yMax]]
    lappend blockages [odb::dbObstruction_create $block $m7 [expr {$obstruction_east - $width}] [$box yMin] \
                         [$box xMax] [$box yMax]]
  }
  return $blockages
}

proc unblock_partition_edges {blockages} {
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
}
