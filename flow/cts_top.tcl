source $::env(FLOW_DIR)/$::env(SETTINGS)
set level_dir $::env(LEVEL_DIR)
set report_dir $level_dir/reports
file mkdir $report_dir

read_db $level_dir/4_1_tree.odb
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
# Several pads for one load are spread evenly along that line. Each pad takes the legal
# site, on the line or up to the pad offset setting aside from it, whose fullest 10 um
# square holds the fewest clock buffers, counted as the density check counts them. Where
# every such site is at the target, the pad may go up to the reach setting from the
# line's midpoint. A pad inside a fence joins the fence's group, since the legalizer
# would push it out.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set pad_count 0
set core_box [$block getCoreArea]
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($units)}}]
  }
}

proc spot {inst} {
  global units
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}

# SQUARES
# Counts as the density check takes them: 1 um bins from the core's corner and every
# 10 x 10 run of bins.
set core_x [expr {[$core_box xMin] / double($units)}]
set core_y [expr {[$core_box yMin] / double($units)}]
set last_column [expr {int(ceil(([$core_box xMax] - [$core_box xMin]) / double($units))) - 10}]
set last_row [expr {int(ceil(([$core_box yMax] - [$core_box yMin]) / double($units))) - 10}]
proc window_origins {point} {
  global core_x core_y last_row last_column
  set column [expr {int([lindex $point 0] - $core_x)}]
  set row [expr {int([lindex $point 1] - $core_y)}]
  set origins {}
  for {set r [expr {max(0, $row - 9)}]} {$r <= min($row, $last_row)} {incr r} {
    for {set c [expr {max(0, $column - 9)}]} {$c <= min($column, $last_column)} {incr c} {
      lappend origins $r,$c
    }
  }
  return $origins
}
proc count_spot {point} {
  global squares
  foreach origin [window_origins $point] {
    incr squares($origin)
  }
}
array set squares {}
set clock_cells 0
foreach inst [$block getInsts] {
  if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      count_spot [spot $inst]
      incr clock_cells
      break
    }
  }
}

# The density check's limit is twice the mean over the placeable area, and pads only
# raise it, so the tree's own count sets the target that every pad keeps to where it can.
set placeable [expr {[$core_box dx] * [$core_box dy] / double($units) / $units}]
foreach box $blocked {
  lassign $box left bottom right top
  set placeable [expr {$placeable - ($right - $left) * ($top - $bottom)}]
}
set pad_target [expr {int(floor(2.0 * $clock_cells * 100 / $placeable))}]
set pads_over 0
puts "cts_top: $clock_cells clock buffers before the balance, [format %.0f $placeable] um2 placeable, pads kept to $pad_target a square"

# The rows stop short of the macros, and a pad set down off the rows would be moved by
# the legalizer to wherever there is room.
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($units)}]
array set row_spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set index [expr {round(([$box yMin] - [$core_box yMin]) / double($units) / $row_height)}]
  lappend row_spans($index) [list [expr {[$box xMin] / double($units)}] [expr {[$box xMax] / double($units)}] [$row getOrient]]
}

# Each pad takes a free legal site and is made FIRM, as the tree's buffers are, so that
# the legalizer leaves it in the square where it was counted.
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($units)}]
array set occupied {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set first [expr {round(([$box yMin] - [$core_box yMin]) / double($units) / $row_height)}]
  set last [expr {round(([$box yMax] - [$core_box yMin]) / double($units) / $row_height)}]
  for {set index $first} {$index < $last} {incr index} {
    lappend occupied($index) [list [expr {[$box xMin] / double($units)}] [expr {[$box xMax] / double($units)}]]
  }
}
set fence_boxes {}
foreach group [$block getGroups] {
  if {[$group getRegion] ne "NULL"} {
    foreach box [[$group getRegion] getBoundaries] {
      lappend fence_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($units)}}]
    }
  }
}

proc site_free {index left right} {
  global row_spans occupied fence_boxes core_y row_height
  if {![info exists row_spans($index)]} {
    return 0
  }
  set in_row 0
  foreach span $row_spans($index) {
    if {[lindex $span 0] <= $left + 1e-6 && $right <= [lindex $span 1] + 1e-6} {
      set in_row 1
    }
  }
  if {!$in_row} {
    return 0
  }
  set bottom [expr {$core_y + $index * $row_height}]
  set top [expr {$bottom + $row_height}]
  foreach box $fence_boxes {
    lassign $box x0 y0 x1 y1
    set inside [expr {$x0 <= $left + 1e-6 && $right <= $x1 + 1e-6 && $y0 <= $bottom + 1e-6 && $top <= $y1 + 1e-6}]
    set apart [expr {$right <= $x0 + 1e-6 || $left >= $x1 - 1e-6 || $top <= $y0 + 1e-6 || $bottom >= $y1 - 1e-6}]
    if {!$inside && !$apart} {
      return 0
    }
  }
  if {[info exists occupied($index)]} {
    foreach span $occupied($index) {
      if {[lindex $span 0] < $right - 1e-6 && [lindex $span 1] > $left + 1e-6} {
        return 0
      }
    }
  }
  return 1
}

proc legal_site {point width} {
  global core_x core_y row_height site_width
  lassign $point x y
  set index [expr {int(($y - $core_y) / $row_height)}]
  set left [expr {$core_x + round(($x - $width / 2 - $core_x) / $site_width) * $site_width}]
  foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8 9 -9} {
    set x0 [expr {$left + $step * $site_width}]
    if {[site_free $index $x0 [expr {$x0 + $width}]]} {
      return [list $x0 $index]
    }
  }
  return {}
}

proc open_spot {point} {
  global blocked core_box units row_spans row_height core_y
  lassign $point x y
  if {$x < [$core_box xMin] / double($units) + 1 || $x > [$core_box xMax] / double($units) - 1 ||
      $y < [$core_box yMin] / double($units) + 1 || $y > [$core_box yMax] / double($units) - 1} {
    return 0
  }
  set index [expr {int(($y - $core_y) / $row_height)}]
  if {![info exists row_spans($index)]} {
    return 0
  }
  set on_row 0
  foreach span $row_spans($index) {
    if {$x > [lindex $span 0] + 1 && $x < [lindex $span 1] - 1} {
      set on_row 1
    }
  }
  if {!$on_row} {
    return 0
  }
  foreach box $blocked {
    lassign $box left bottom right top
    if {$x > $left - 1 && $x < $right + 1 && $y > $bottom - 1 && $y < $top + 1} {
      return 0
    }
  }
  return 1
}

proc crowd {point} {
  global squares
  set fullest 0
  foreach origin [window_origins $point] {
    if {[info exists squares($origin)] && $squares($origin) > $fullest} {
      set fullest $squares($origin)
    }
  }
  return $fullest
}

proc add_pads {pin count {optional 0}} {
  global block units clock_pad_buffer pad_count clock_pad_offset_um clock_pad_reach_um pad_target pads_over row_spans core_y row_height
  set net [get_nets -of_objects $pin]
  set driver [sta::sta_to_db_inst [get_cells -of_objects [get_pins -of_objects $net -filter "direction==output"]]]
  set load [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  lassign [spot $driver] x0 y0
  lassign [spot $load] x1 y1
  set width [expr {[[[ord::get_db] findMaster $clock_pad_buffer] getWidth] / double($units)}]
  set step [expr {$clock_pad_offset_um / 2.0}]
  set wide [expr {int($clock_pad_reach_um)}]
  for {set k 1} {$k <= $count} {incr k} {
    # Spots on the line or up to the offset aside, then, where the line is full, up to
    # twice the offset around its midpoint, emptiest square first.
    set shares [expr {$count > 1 ? [list [expr {double($k) / ($count + 1)}]] : {0.5 0.35 0.65 0.2 0.8}}]
    set spots {}
    foreach share $shares {
      foreach dx [list 0 -$step $step -$clock_pad_offset_um $clock_pad_offset_um] {
        foreach dy [list 0 -$step $step -$clock_pad_offset_um $clock_pad_offset_um] {
          lappend spots [list [expr {$x0 + $share * ($x1 - $x0) + $dx}] [expr {$y0 + $share * ($y1 - $y0) + $dy}]] \
            [expr {abs($dx) + abs($dy)}]
        }
      }
    }
    for {set dx -$wide} {$dx <= $wide} {incr dx} {
      for {set dy -$wide} {$dy <= $wide} {incr dy} {
        lappend spots [list [expr {($x0 + $x1) / 2.0 + $dx}] [expr {($y0 + $y1) / 2.0 + $dy}]] \
          [expr {$wide + abs($dx) + abs($dy)}]
      }
    }
    set scored {}
    foreach {point away} $spots {
      if {[open_spot $point]} {
        lappend scored [list [crowd $point] $away $point]
      }
    }
    # A legal site can stand in the next 1 um bin, so its own centre is counted.
    set site {}
    set fullest {}
    foreach candidate [lsort -index 0 -integer [lsort -index 1 -real $scored]] {
      if {$fullest ne {} && [lindex $candidate 0] > $fullest} {
        break
      }
      set found [legal_site [lindex $candidate 2] $width]
      if {$found eq {}} {
        continue
      }
      lassign $found left index
      set here [crowd [list [expr {$left + $width / 2.0}] [expr {$core_y + ($index + 0.5) * $row_height}]]]
      if {$fullest eq {} || $here < $fullest} {
        set site $found
        set fullest $here
        set chosen $candidate
      }
      if {$here <= [lindex $candidate 0]} {
        break
      }
    }
    if {$site ne {}} {
      set candidate $chosen
    }
    if {$site ne {} && $fullest >= $pad_target} {
      if {$optional} {
        return [expr {$k - 1}]
      }
      incr pads_over
      puts "cts_top: [format {pad for %s at (%.1f, %.1f) um in a square of %d} [get_full_name $pin] {*}[lindex $candidate 2] $fullest]"
    }
    set best [expr {$site ne {} ? [lindex $candidate 2] : [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]}]
    set name clock_pad$pad_count
    incr pad_count
    insert_buffer -buffer_cell $clock_pad_buffer -load_pins [list $pin] -location $best -buffer_name $name -net_name $name
    set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]]]
    if {$site ne {}} {
      lassign $site left index
      foreach span $row_spans($index) {
        if {[lindex $span 0] <= $left + 1e-6 && $left + $width <= [lindex $span 1] + 1e-6} {
          $inst setOrient [lindex $span 2]
        }
      }
      $inst setLocation [expr {round($left * $units)}] [expr {round(($core_y + $index * $row_height) * $units)}]
      $inst setPlacementStatus FIRM
      lappend ::occupied($index) [list $left [expr {$left + $width}]]
    }
    set best [spot $inst]
    count_spot $best
    set x [expr {round([lindex $best 0] * $units)}]
    set y [expr {round([lindex $best 1] * $units)}]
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
puts "cts_top: $pad_count pad buffers, $pads_over of them in a square at the target of $pad_target"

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
