source $::env(FLOW_DIR)/$::env(SETTINGS)
set level_dir $::env(LEVEL_DIR)
set report_dir $level_dir/reports
file mkdir $report_dir

read_db $level_dir/4_1_tree.odb

# CLOCK SLOTS
# The slots that the tree left free (flow/clock_tree_top.py) are read and their
# placeholders removed before the timer sees the design, since removing a cell while the
# parasitics are estimated stops the estimator (EST-0104). Nothing is placed into the free
# slots before the pads, because the legalizer runs only after the balance. A 10 um square
# at any position meets at most a block of slot_columns x slot_rows slots, so the tree's
# cells are counted in every such block.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set site_dbu [$site getWidth]
set slot_pitch_x [expr {$clock_slot_sites * $site_dbu / double($units)}]
set slot_pitch_y [expr {$clock_slot_rows * [$site getHeight] / double($units)}]
set slot_columns [expr {int(10.0 / $slot_pitch_x) + 1}]
set slot_rows [expr {int(10.0 / $slot_pitch_y) + 1}]
array set slot_free {}
foreach inst [$block getInsts] {
  if {[regexp {^clock_slot_(-?\d+)_(-?\d+)$} [$inst getName] -> column row]} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
    set slot_free($column,$row) [list $x $y [$box yMin] [$inst getOrient]]
    set slot_x0 [expr {$x - $column * $slot_pitch_x}]
    set slot_y0 [expr {$y - $row * $slot_pitch_y}]
    odb::dbInst_destroy $inst
  }
}
if {![array size slot_free]} {
  error "cts_top: the tree left no clock slot free"
}

source $::env(FLOW_DIR)/libs.tcl
set flow_test_free 1
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set_dont_use $dont_use_cells

# The platform estimates clock wires at 51 ohm/um, and the tree is routed on M4 and M5 at 19 to 20.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set_propagated_clock [all_clocks]

# PARTITION INSERTION DELAY
# The partition's views come from its routed database with propagated clocks, so every
# arc already holds the partition's own insertion delay. Its clock pin carries the
# earliest and latest clock arrival at the partition's port registers (views.tcl), and
# those registers are taken to sit midway between the two, since only they meet the top's
# registers. A view written with ideal clocks has no such delay in its arcs, and the top
# cannot be balanced against it.
proc partition_insertion {corner} {
  set file $::env(PARTITION_DIR)/iqt_carrier_[string toupper $corner].lib
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp {pin\("clk_core"\) \{(.*?)\n    \}} $text -> body]} {
    error "cts_top: $file has no clk_core pin"
  }
  foreach side {min max} {
    set pattern [string map [list SIDE $side] {timing_type : SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)}]
    if {![regexp $pattern $body -> path($side)]} {
      error "cts_top: $file has no $side clock-tree path on clk_core"
    }
  }
  if {$path(min) <= 0 || $path(max) < $path(min)} {
    error "cts_top: $file gives clock-tree paths of $path(min) and $path(max) ps on clk_core, so it was written with ideal clocks"
  }
  return [expr {($path(min) + $path(max)) / 2.0}]
}
foreach corner $corners {
  set insertion($corner) [partition_insertion $corner]
  puts "cts_top: partition insertion delay at $corner [format %.1f $insertion($corner)] ps"
}
set balance_corner [lindex $corners 0]

# CLOCK SINKS AND ARRIVALS
# The tree is walked from a root through buffers, inverters and clock gates. Every other
# load is a sink: a register, an SRAM or a partition. A sink's time is its clock arrival
# at the balance corner, midway between early and late, and for a partition its pin
# arrival plus the partition's insertion delay.
proc is_tree_cell {cell} {
  return [regexp {^(BUF|INV|ICG)} [get_property $cell ref_name]]
}

proc tree_loads {cell} {
  set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
  return [get_pins -of_objects $net -filter "direction==input"]
}

proc sink_time {pin} {
  global balance_corner insertion
  set edges [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict size $edges]} {
    error "cts_top: no clock arrives at [get_full_name $pin]"
  }
  set time [expr {[dict get [lindex [dict values $edges] 0] $balance_corner] * 1e12}]
  if {[get_property [get_cells -of_objects $pin] ref_name] eq "iqt_carrier"} {
    set time [expr {$time + $insertion($balance_corner)}]
  }
  return $time
}

# Records the sinks under each child of every driver below the cell and the height of
# each driver above its sinks, and returns the cell's own sinks.
proc walk {cell} {
  global children height
  set all {}
  set name [get_full_name $cell]
  set height($name) 1
  foreach pin [tree_loads $cell] {
    set load [get_cells -of_objects $pin]
    if {[is_tree_cell $load]} {
      set under [walk $load]
      set height($name) [expr {max($height($name), $height([get_full_name $load]) + 1)}]
    } else {
      set under [list $pin]
    }
    dict lappend children $name [list $pin $under]
    lappend all {*}$under
  }
  return $all
}

proc mean_time {pins} {
  global times
  set sum 0.0
  foreach pin $pins {
    set key [get_full_name $pin]
    if {![info exists times($key)]} {
      set times($key) [sink_time $pin]
    }
    set sum [expr {$sum + $times($key)}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc survey {root} {
  global children height times
  set children {}
  array unset height
  array unset times
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  return [walk $root]
}

# PADS
# A pad buffer goes in front of a load, near the line from the load's driver to the load.
# Several pads for one load are spread evenly along that line. Each pad takes one of the
# clock slots that the tree left free (flow/clock_tree_top.py), the nearest to its point
# on the line within the pad reach setting, where a slot whose fullest block would exceed
# the target counts the penalty setting further away. A pad inside a fence joins the
# fence's group, since the legalizer would push it out.
set pad_count 0
set pads_over 0

proc spot {inst} {
  global units
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}

proc slot_key {point} {
  global slot_x0 slot_y0 slot_pitch_x slot_pitch_y
  lassign $point x y
  return [list [expr {int(round(($x - $slot_x0) / $slot_pitch_x))}] [expr {int(round(($y - $slot_y0) / $slot_pitch_y))}]]
}

proc slot_blocks {column row} {
  global slot_columns slot_rows
  set origins {}
  for {set c [expr {$column - $slot_columns + 1}]} {$c <= $column} {incr c} {
    for {set r [expr {$row - $slot_rows + 1}]} {$r <= $row} {incr r} {
      lappend origins $c,$r
    }
  }
  return $origins
}

proc crowd {column row} {
  global block_count
  set fullest 0
  foreach origin [slot_blocks $column $row] {
    if {[info exists block_count($origin)] && $block_count($origin) > $fullest} {
      set fullest $block_count($origin)
    }
  }
  return $fullest
}

proc occupy {column row} {
  global block_count
  foreach origin [slot_blocks $column $row] {
    incr block_count($origin)
  }
}

# Every buffer and inverter on a clock net counts, as the density check counts them. A
# cell off its slot by more than a few sites would break the block count, so it stops
# the stage.
array set block_count {}
set clock_cells 0
foreach inst [$block getInsts] {
  if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set point [spot $inst]
      lassign [slot_key $point] column row
      set off [expr {abs([lindex $point 0] - $slot_x0 - $column * $slot_pitch_x) +
                     abs([lindex $point 1] - $slot_y0 - $row * $slot_pitch_y)}]
      if {$off > 0.1} {
        error "cts_top: clock cell [$inst getName] stands [format %.3f $off] um off its slot"
      }
      occupy $column $row
      incr clock_cells
      break
    }
  }
}
puts "cts_top: $clock_cells clock buffers before the balance, [array size slot_free] slots free, pads kept to $clock_slot_target a block"

# Regions as the tree builder takes them: the band above the partitions, the west
# margin, the vertical channel beside them and the horizontal channel between the rows.
set partition_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![string match fakeram* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend partition_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($units)}}]
  }
}
set band_south [tcl::mathfunc::max {*}[lmap box $partition_boxes {lindex $box 3}]]
set margin_east [tcl::mathfunc::min {*}[lmap box $partition_boxes {lindex $box 0}]]

proc region {point} {
  global partition_boxes band_south margin_east
  lassign $point x y
  if {$y >= $band_south} {
    return band
  }
  if {$x <= $margin_east} {
    return margin
  }
  foreach box $partition_boxes {
    if {[lindex $box 1] <= $y && $y <= [lindex $box 3]} {
      return column
    }
  }
  return row
}

proc free_slot {point reach {home {}}} {
  global slot_free slot_x0 slot_y0 slot_pitch_x slot_pitch_y clock_slot_target clock_slot_penalty_um
  lassign $point x y
  set best {}
  for {set column [expr {int(floor(($x - $reach - $slot_x0) / $slot_pitch_x))}]} \
      {$column <= int(ceil(($x + $reach - $slot_x0) / $slot_pitch_x))} {incr column} {
    for {set row [expr {int(floor(($y - $reach - $slot_y0) / $slot_pitch_y))}]} \
        {$row <= int(ceil(($y + $reach - $slot_y0) / $slot_pitch_y))} {incr row} {
      if {![info exists slot_free($column,$row)]} {
        continue
      }
      set away [expr {abs($slot_x0 + $column * $slot_pitch_x - $x) + abs($slot_y0 + $row * $slot_pitch_y - $y)}]
      if {$away > $reach || $home ne {} && [region [list [expr {$slot_x0 + $column * $slot_pitch_x}] \
                                                          [expr {$slot_y0 + $row * $slot_pitch_y}]]] ne $home} {
        continue
      }
      set over [expr {max(0, [crowd $column $row] + 1 - $clock_slot_target)}]
      set score [expr {$away + $over * $clock_slot_penalty_um}]
      if {$best eq {} || $score < [lindex $best 1]} {
        set best [list $over $score $column $row]
      }
    }
  }
  return $best
}

proc add_pads {pin count {optional 0}} {
  global block units clock_pad_buffer pad_count clock_pad_reach_um pads_over slot_free site_dbu
  set net [get_nets -of_objects $pin]
  set driver [sta::sta_to_db_inst [get_cells -of_objects [get_pins -of_objects $net -filter "direction==output"]]]
  set load [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  lassign [spot $driver] x0 y0
  lassign [spot $load] x1 y1
  set width [expr {[[[ord::get_db] findMaster $clock_pad_buffer] getWidth] / double($units)}]
  for {set k 1} {$k <= $count} {incr k} {
    set share [expr {double($k) / ($count + 1)}]
    set point [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
    # A pad far from its line adds wire delay, and the balance then ran away, so a pad
    # looks further than the reach, and then in other regions, only where every slot in
    # its own region within the reach is taken.
    set found {}
    foreach home [list [region $point] {}] {
      foreach reach [list $clock_pad_reach_um [expr {2 * $clock_pad_reach_um}] [expr {4 * $clock_pad_reach_um}]] {
        set found [free_slot $point $reach $home]
        if {$found ne {}} {
          break
        }
      }
      if {$found ne {}} {
        break
      }
    }
    if {$found eq {}} {
      error "cts_top: no free clock slot for a pad of [get_full_name $pin]"
    }
    lassign $found over away column row
    if {$over} {
      if {$optional} {
        return [expr {$k - 1}]
      }
      incr pads_over
      puts "cts_top: [format {pad for %s in slot %d,%d over the target} [get_full_name $pin] $column $row]"
    }
    lassign $slot_free($column,$row) x y bottom orient
    unset slot_free($column,$row)
    set left [expr {round(($x - $width / 2.0) * $units / $site_dbu) * $site_dbu}]
    set name clock_pad$pad_count
    incr pad_count
    insert_buffer -buffer_cell $clock_pad_buffer -load_pins [list $pin] -location [list $x $y] -buffer_name $name -net_name $name
    set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]]]
    $inst setOrient $orient
    $inst setLocation $left $bottom
    $inst setPlacementStatus FIRM
    occupy $column $row
    lassign [spot $inst] x y
    set x [expr {round($x * $units)}]
    set y [expr {round($y * $units)}]
    foreach group [$block getGroups] {
      if {[$group getRegion] eq "NULL"} {
        continue
      }
      foreach box [[$group getRegion] getBoundaries] {
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
          $group addInst $inst
        }
      }
    }
  }
  return $count
}

# BALANCE
# From the lowest drivers up, every child of a driver whose sinks arrive earlier than
# those of its latest child, by more than the balance setting, gets pad buffers in front
# of it, one for each pad delay of lag, rounded. The tree is surveyed again after each
# round. An optional target holds the root's sinks back to a time set from outside the
# tree.
# A pad can be slower than the lag, and its branch then overtakes the child that was
# latest. Below the root that child is never padded afterwards, because otherwise pads
# alternated between siblings for every round (seven branches of one driver took four
# pads each). At the root it may be, since the partitions hang there and an overshoot of
# one pad put them 44 ps before the registers.
proc balance {root {target -inf}} {
  global children height clock_balance_ps clock_pad_ps clock_optional_pad_ps
  set pads 0
  set kept {}
  set sinks [survey [get_cells $root]]
  for {set level 1} {$level <= $height($root)} {incr level} {
    for {set round 0} {$round < 20} {incr round} {
      set changed 0
      dict for {name loads} $children {
        if {$height($name) != $level || [llength $loads] < 2 && $name ne $root} {
          continue
        }
        set latest [expr {$name eq $root ? $target : -inf}]
        set latest_pin ""
        foreach load $loads {
          set time [mean_time [lindex $load 1]]
          if {$time > $latest} {
            set latest $time
            set latest_pin [get_full_name [lindex $load 0]]
          }
        }
        if {![dict exists $kept $name]} {
          dict set kept $name $latest_pin
        }
        foreach load $loads {
          set lag [expr {$latest - [mean_time [lindex $load 1]]}]
          if {$lag > $clock_balance_ps && ($name eq $root || [get_full_name [lindex $load 0]] ne [dict get $kept $name])} {
            # A single pad for a lag well under a pad's delay gains little, and it is
            # left out where every spot on its line is at the density target.
            set count [expr {max(1, int(round($lag / $clock_pad_ps)))}]
            set added [add_pads [lindex $load 0] $count [expr {$lag < $clock_optional_pad_ps}]]
            incr pads $added
            if {$added} {
              incr changed
            }
          }
        }
      }
      if {!$changed} {
        break
      }
      set sinks [survey [get_cells $root]]
    }
  }
  set registers {}
  foreach pin $sinks {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne "iqt_carrier"} {
      lappend registers $pin
    }
  }
  set mean [mean_time $registers]
  puts "cts_top: [format {%s balanced with %d pads, sinks at %.1f ps on average} $root $pads $mean]"
  return $mean
}

# TREES
# clk_core is balanced with the partitions as sinks at their pin plus their insertion
# delay, so its registers meet the partitions' registers. clk_cfg is then held back to
# clk_core's registers, since every path between the two is a 1 ns path.
set core_mean [balance clk_core_root]
balance clk_cfg_root $core_mean
balance tck_root
set fullest 0
foreach {origin value} [array get block_count] {
  set fullest [expr {max($fullest, $value)}]
}
puts "cts_top: $pad_count pad buffers, $pads_over of them over the target of $clock_slot_target, fullest block of slots $fullest"

# A block of eight passes the density rule only while the top has enough clock cells,
# and the tree alone has fewer, so the pads decide. The stage stops where the rule fails.
set placeable [expr {[[$block getCoreArea] dx] * [[$block getCoreArea] dy] / double($units) / $units}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set placeable [expr {$placeable - ([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / double($units) / $units}]
  }
}
set clock_cells [expr {$clock_cells + $pad_count}]
set density_limit [expr {2.0 * $clock_cells * 100 / $placeable}]
puts "cts_top: [format {%d clock cells over %.0f um2, density limit %.2f a square} $clock_cells $placeable $density_limit]"
if {$fullest > $density_limit} {
  error "cts_top: a block of slots holds $fullest clock cells against the density limit of [format %.2f $density_limit]"
}

puts "cts_top: [array size slot_free] clock slots left to the placer"

# Port budgets count from the tree's mean arrival once it exists, so the SDC is read again.
detailed_placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TIMING REPAIR
# The gate copies share their enable nets, and one enable now reaches over a hundred gates.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent 30
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
# The balance report gives, at each corner, the registers' clock arrivals, each
# partition pin's arrival plus the partition's insertion delay against clk_core's mean,
# and the port registers of each clock and die edge against that clock's mean.
report_checks -corner ss -path_delay max -group_path_count 5 -digits 1 > $report_dir/4_cts_setup.rpt
report_checks -corner ff -path_delay min -group_path_count 5 -digits 1 > $report_dir/4_cts_hold.rpt
report_clock_skew > $report_dir/4_cts_skew.rpt

set report [open $report_dir/4_cts_balance.rpt w]
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
set partition_offset 0.0
foreach corner $corners {
  puts $report "Corner $corner, partition insertion delay [format %.1f $insertion($corner)] ps"
  dict for {clock pins} $latencies {
    set sorted [lsort -real [lmap {pin arrivals} $pins {expr {[dict get $arrivals $corner] * 1e12}}]]
    set mean($clock) [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}]
    puts $report [format "  %-9s %5d registers  mean %6.1f  min %6.1f  max %6.1f ps" \
      $clock [llength $sorted] $mean($clock) [lindex $sorted 0] [lindex $sorted end]]
  }
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name==iqt_carrier"] -filter "direction==input"] {
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $arrivals clk_core $corner]} {
      continue
    }
    set arrival [expr {[dict get $arrivals clk_core $corner] * 1e12}]
    set offset [expr {$arrival + $insertion($corner) - $mean(clk_core)}]
    set partition_offset [expr {max($partition_offset, abs($offset))}]
    puts $report [format "  %-20s pin %6.1f  with insertion %6.1f  against clk_core mean %+6.1f ps" \
      [get_full_name $pin] $arrival [expr {$arrival + $insertion($corner)}] $offset]
  }
}

# Port registers by clock and die edge, against their clock's mean at each corner.
proc die_edge {port} {
  global block
  set box [[$block findBTerm $port] getBBox]
  set die [$block getDieArea]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set gaps [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
              south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  return [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
}

set port_edges {}
foreach end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  dict set port_edges [get_full_name [[$end pin] instance]] [die_edge [get_full_name [get_property $end startpoint]]]
}
foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 10000 \
               -unique_paths_to_endpoint] {
  set name [get_full_name [[get_property $end startpoint] instance]]
  if {![dict exists $port_edges $name]} {
    dict set port_edges $name [die_edge [get_full_name [$end pin]]]
  }
}
set port_skew 0.0
foreach corner $corners {
  puts $report "Corner $corner, port registers against their clock's mean"
  dict for {clock pins} $latencies {
    set register_mean [expr {[tcl::mathop::+ {*}[lmap {pin arrivals} $pins {dict get $arrivals $corner}]] / [dict size $pins] * 1e12}]
    set groups {}
    dict for {pin arrivals} $pins {
      set name [get_full_name [$pin instance]]
      if {[dict exists $port_edges $name]} {
        dict lappend groups [dict get $port_edges $name] [expr {[dict get $arrivals $corner] * 1e12 - $register_mean}]
      }
    }
    foreach edge [lsort [dict keys $groups]] {
      set offsets [lsort -real [dict get $groups $edge]]
      set port_skew [expr {max($port_skew, abs([lindex $offsets 0]), abs([lindex $offsets end]))}]
      puts $report [format "  %-9s %-6s %4d port registers  mean %+6.1f  min %+6.1f  max %+6.1f ps" $clock $edge \
        [llength $offsets] [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}] [lindex $offsets 0] [lindex $offsets end]]
    }
  }
}
close $report

set ss [sta::find_scene ss]
set ff [sta::find_scene ff]
set summary [open $report_dir/4_cts_summary.txt w]
puts $summary "wns_ss_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $ss max]]]"
puts $summary "tns_ss_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $ss max]]]"
puts $summary "hold_ff_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $ff min]]]"
puts $summary "partition_offset_ps [format %.1f $partition_offset]"
puts $summary "port_skew_ps [format %.1f $port_skew]"
puts $summary "clock_pads $pad_count"
puts $summary "instances [llength [get_cells *]]"
close $summary

write_db $level_dir/4_cts.odb
