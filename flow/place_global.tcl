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

# FENCE BUFFERS
# Timing-driven placement buffers a fenced register's nets where the register stood while
# the fences were lifted, and the buffer stays there when the register moves into its
# fence. In release run 3 the buffer between the in_q[3][3] register and u_carrier3 stood
# in the north-west corner, 306 um from both, and flat setup missed by 41 ps on it. A
# buffer or inverter whose nets reach only a fence's members, partition pins, ports and
# other such buffers joins that fence, at the mean of the pins that it connects.
set fence_of {}
set fence_box {}
foreach fence $fences {
  lassign $fence name type boxes members
  lassign [lindex $boxes 0] x0 y0 x1 y1
  dict set fence_box $name [list [expr {$x0 + $inset}] [expr {$y0 + $inset}] [expr {$x1 - $inset}] [expr {$y1 - $inset}]]
  foreach inst $members {
    dict set fence_of [$inst getName] $name
  }
}

proc signal_neighbours {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend found $other
      }
    }
    foreach bterm [$net getBTerms] {
      lappend found $bterm
    }
  }
  return $found
}

proc term_point {term} {
  set box [$term getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_buffer {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [regexp {^(BUF|INV|HB)} [$master getName]]}]
}

set candidates {}
set frontier [lmap fence $fences {lindex $fence 3}]
set frontier [concat {*}$frontier]
for {set depth 0} {$depth < 4} {incr depth} {
  set next {}
  foreach inst $frontier {
    foreach other [signal_neighbours $inst] {
      if {[string match *dbBTerm $other]} continue
      set cell [$other getInst]
      set cell_name [$cell getName]
      if {[dict exists $fence_of $cell_name] || [dict exists $candidates $cell_name] || ![is_buffer $cell]} continue
      dict set candidates $cell_name $cell
      lappend next $cell
    }
  }
  set frontier $next
}
set changed 1
while {$changed} {
  set changed 0
  dict for {name inst} $candidates {
    foreach other [signal_neighbours $inst] {
      if {[string match *dbBTerm $other]} continue
      set cell [$other getInst]
      set cell_name [$cell getName]
      if {[[$cell getMaster] isBlock] || [dict exists $fence_of $cell_name] || [dict exists $candidates $cell_name]} continue
      dict unset candidates $name
      set changed 1
      break
    }
  }
}

# Candidates joined through each other form chains. A chain belongs to a fence when every
# member that it touches lies in that fence and every port that it touches lies within
# 20 um of it. The buffer of a distant port belongs on the route from the die edge.
set port_reach [expr {20 * [$block getDbUnitsPerMicron]}]
proc fence_distance {box point} {
  lassign $box x0 y0 x1 y1
  lassign $point x y
  return [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
}
set chain_fence {}
dict for {name inst} $candidates {
  set chain [list $name]
  set seen [dict create $name 1]
  set touched {}
  set ports {}
  for {set index 0} {$index < [llength $chain]} {incr index} {
    foreach other [signal_neighbours [dict get $candidates [lindex $chain $index]]] {
      if {[string match *dbBTerm $other]} {
        lappend ports [term_point $other]
        continue
      }
      set cell_name [[$other getInst] getName]
      if {[dict exists $fence_of $cell_name]} {
        dict set touched [dict get $fence_of $cell_name] 1
      } elseif {[dict exists $candidates $cell_name] && ![dict exists $seen $cell_name]} {
        dict set seen $cell_name 1
        lappend chain $cell_name
      }
    }
  }
  if {[dict size $touched] != 1} continue
  set fence [lindex [dict keys $touched] 0]
  set near 1
  foreach point $ports {
    if {[fence_distance [dict get $fence_box $fence] $point] > $port_reach} {
      set near 0
    }
  }
  if {$near} {
    dict set chain_fence $name $fence
  }
}
dict for {name inst} $candidates {
  if {![dict exists $chain_fence $name]} {
    dict unset candidates $name
  }
}

# Chained buffers settle by moving each to the mean of its neighbours a few times.
for {set pass 0} {$pass < 4} {incr pass} {
  dict for {name inst} $candidates {
    set xs {}
    set ys {}
    foreach other [signal_neighbours $inst] {
      lassign [term_point $other] x y
      lappend xs $x
      lappend ys $y
    }
    lassign [dict get $fence_box [dict get $chain_fence $name]] x0 y0 x1 y1
    set box [$inst getBBox]
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]) - [$box getDX] / 2.0)}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]) - [$box getDY] / 2.0)}]
    $inst setLocation [expr {min(max($x, $x0), $x1 - [$box getDX])}] [expr {min(max($y, $y0), $y1 - [$box getDY])}]
  }
}
set joined 0
dict for {name inst} $candidates {
  set group [$block findGroup [dict get $chain_fence $name]]
  if {$group ne "NULL"} {
    $group addInst $inst
  }
  incr joined
}
puts "place_global: $joined buffers joined their registers' fences"

# Buffers from timing-driven placement take their supplies from the stored rules.
global_connect
write_db $level_dir/3_1_global.odb
