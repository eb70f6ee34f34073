source $::env(FLOW_DIR)/$::env(SETTINGS)
set level_dir $::env(LEVEL_DIR)

read_db $level_dir/2_floorplan.odb
source $::env(FLOW_DIR)/libs.tcl
set flow_test_free 1
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
set_dont_use $dont_use_cells

# CHANNEL BLOCKAGES
# At the top, the channels and the west margin are blocked while the cells are spread.
# Without the blockages the crossbar and the statistics registers settled in the horizontal
# channel between the two pin rows. The blockages are removed after global placement, so
# that repeaters and hold buffers can still use the channels.
proc subtract_box {rects box} {
  lassign $box bx0 by0 bx1 by1
  set pieces {}
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    if {$bx0 >= $x1 || $bx1 <= $x0 || $by0 >= $y1 || $by1 <= $y0} {
      lappend pieces $rect
      continue
    }
    if {$by0 > $y0} { lappend pieces [list $x0 $y0 $x1 $by0] }
    if {$by1 < $y1} { lappend pieces [list $x0 $by1 $x1 $y1] }
    set middle_y0 [expr {max($y0, $by0)}]
    set middle_y1 [expr {min($y1, $by1)}]
    if {$bx0 > $x0} { lappend pieces [list $x0 $middle_y0 $bx0 $middle_y1] }
    if {$bx1 < $x1} { lappend pieces [list $bx1 $middle_y0 $x1 $middle_y1] }
  }
  return $pieces
}

set block [ord::get_db_block]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "iqt_carrier"} {
    lappend partitions [$inst getBBox]
  }
}
set channel_blockages {}
set fences {}
if {[llength $partitions] > 0} {
  # The global placer counts every blockage into the fixed area of each region and then
  # diverges (GPL-0304), so the input-register fences are lifted while the cells spread
  # and set again for legalization, which moves those registers into them.
  foreach region [$block getRegions] {
    set boxes [lmap box [$region getBoundaries] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
    foreach group [$region getGroups] {
      lappend fences [list [$group getName] [$region getRegionType] $boxes [$group getInsts]]
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
  }

  set core [$block getCoreArea]
  set band_south [tcl::mathfunc::max {*}[lmap box $partitions {$box yMax}]]
  set free [list [list [$core xMin] [$core yMin] [$core xMax] $band_south]]
  foreach box $partitions {
    set free [subtract_box $free [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  }
  foreach rect $free {
    lassign $rect x0 y0 x1 y1
    if {$x1 > $x0 && $y1 > $y0} {
      lappend channel_blockages [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    }
  }
  puts "place_global: [llength $channel_blockages] blockages over the channels and margins"
}

# GLOBAL PLACEMENT
set routability -routability_driven
if {[info exists place_routability_driven] && !$place_routability_driven} {
  set routability {}
}
global_placement -timing_driven {*}$routability -density $place_density -pad_left 1 -pad_right 1
foreach blockage $channel_blockages {
  odb::dbBlockage_destroy $blockage
}
foreach fence $fences {
  lassign $fence name type boxes members
  # A suggested region only moves its members into place and is not kept.
  if {$type ne "SUGGESTED"} {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType $type
    foreach box $boxes {
      odb::dbBox_create $region {*}$box
    }
    set group [odb::dbGroup_create $region $name]
  }
  # Members go to the nearest point of their fence now, so that scan stitching and the
  # repair that follows see them where legalization will leave them. Moved right onto the
  # fence's edge, they stopped the legalizer (DPL-0017), so they keep 1 um inside it.
  set inset [$block getDbUnitsPerMicron]
  lassign [lindex $boxes 0] x0 y0 x1 y1
  set x0 [expr {$x0 + $inset}]
  set y0 [expr {$y0 + $inset}]
  set x1 [expr {$x1 - $inset}]
  set y1 [expr {$y1 - $inset}]
  foreach inst $members {
    if {$type ne "SUGGESTED"} {
      $group addInst $inst
    }
    set box [$inst getBBox]
    set x [expr {min(max([$box xMin], $x0), $x1 - [$box getDX])}]
    set y [expr {min(max([$box yMin], $y0), $y1 - [$box getDY])}]
    $inst setLocation $x $y
  }
}

# Buffers from timing-driven placement take their supplies from the stored rules.
global_connect
write_db $level_dir/3_1_global.odb
