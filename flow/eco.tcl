source $::env(FLOW_DIR)/$::env(SETTINGS)
set level_dir $::env(LEVEL_DIR)
set report_dir $level_dir/reports

read_db $level_dir/5_2_route.odb
source $::env(FLOW_DIR)/libs.tcl
source $::env(FLOW_DIR)/partition_edges.tcl
source $::env(FLOW_DIR)/net_names.tcl
source $::env(FLOW_DIR)/slew_violators.tcl
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set_dont_use $dont_use_cells

# A level may leave the repair out, for a pass whose full reroute would not fit.
if {[info exists eco_repair] && !$eco_repair} {
  puts "eco: repair left out at this level"
  write_db $level_dir/5_3_eco.odb
  exit
}

# PARASITICS
# The last repair works on an extraction of the routed database, which the timer reads from
# SPEF for each corner. Annotated straight from the extraction in the same session, a
# register output read 1.6 fF against 2.3 fF from the SPEF, and release run 2's top read
# setup 71.3 ps against 0.7 ps at sign-off; the SPEF read back gave sign-off's figures to
# 0.1 ps. The constraints follow the SPEF, since the port delays are taken at the clock
# arrival when they are read.
foreach corner $corners {
  read_spef -corner $corner $level_dir/5_2_route.spef
}
set flow_test_free 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# PARTITION VIEW
source $::env(FLOW_DIR)/partition_view.tcl

set ff [sta::find_scene ff]
set ss [sta::find_scene ss]
puts "eco: before, setup [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $ss max]]] ps,\
  hold [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $ff min]]] ps"

# REPAIR
# Only new and resized cells move: every other cell is locked while the legalizer runs.
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
# A level may ask for wider margins here than in the earlier repairs, where sign-off's 5%
# derate read the routed database worse than this session does.
set eco_hold $hold_margin_ps
if {[info exists eco_hold_margin_ps]} {
  set eco_hold $eco_hold_margin_ps
}
set eco_setup 0
if {[info exists eco_setup_margin_ps]} {
  set eco_setup $eco_setup_margin_ps
}
# DELAY CELLS
# A level may name register inputs that only a mode other than func times for hold, since
# the repairs here see func only. Each gets a chain of buffers right ahead of it.
if {[info exists eco_delay_loads]} {
  set units [$block getDbUnitsPerMicron]
  set delay_cells 0
  foreach {pin count} $eco_delay_loads {
    set load [get_pins -quiet $pin]
    if {[llength $load] != 1} {
      error "eco: no pin $pin for delay cells"
    }
    set box [[sta::sta_to_db_inst [get_cells -of_objects $load]] getBBox]
    set location [list [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}]]
    for {set i 0} {$i < $count} {incr i} {
      set name eco_delay[incr delay_cells]
      insert_buffer -load_pins [get_pins $pin] -buffer_cell $eco_delay_cell -location $location \
        -buffer_name $name -net_name ${name}_net
    }
  }
  puts "eco: $delay_cells delay cells"
}

if {[info exists eco_repair_design] && $eco_repair_design} {
  set slew_margin 0
  if {[info exists eco_slew_margin_pct]} {
    set slew_margin $eco_slew_margin_pct
  }

  # DRIVER SIZING
  # repair_design times the nets that it creates without wires, and on release run 7 it
  # cut ten crossings right behind their BUFx4 channel repeaters with a BUFx2, which then
  # drove the whole 120 um detour alone (342 ps at sign-off against 288 ps before). A net
  # over the margin whose driver is a buffer or an inverter is therefore sized up in
  # place first, to the smallest drive of its threshold flavour that brings every pin
  # of the net under the margin, or else the strongest. The design-wide limit also
  # reaches the partitions' input pins, which their views leave without one. These nets
  # are then kept from repair_design.
  set slew_limit [sta::max_slew_check_limit]
  set slew_target [expr {(1 - $slew_margin / 100.0) * $slew_limit}]
  set_max_transition $slew_target [current_design]
  set over_nets {}
  foreach name [slew_violators] {
    set net [get_nets -of_objects [get_pins $name]]
    dict set over_nets [get_full_name $net] $net
  }
  # A larger driver loads its own input net more, so that net counts too.
  proc net_slew {net} {
    set worst 0
    set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
    set input_net [get_nets -quiet -of_objects [get_pins -of_objects $driver -filter "direction == input"]]
    foreach pin [get_pins -of_objects [concat $net $input_net]] {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
  }
  set sized_nets {}
  set resized_drivers 0
  set still_over 0
  dict for {name net} $over_nets {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1 || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
      continue
    }
    set cell [get_cells -of_objects $driver]
    set start [get_property $cell ref_name]
    if {![regexp {^(BUF|INV)x[0-9a-z]+_ASAP7_75t_([RL])$} $start - kind flavour]
        || [[sta::sta_to_db_inst $cell] getPlacementStatus] ne "PLACED"} {
      continue
    }
    set ladder {}
    foreach lib_cell [get_lib_cells */${kind}x*_ASAP7_75t_$flavour] {
      set lib_name [get_name $lib_cell]
      set usable 1
      foreach pattern $dont_use_cells {
        if {[string match $pattern $lib_name]} {
          set usable 0
        }
      }
      if {$usable} {
        dict set ladder $lib_name [get_property $lib_cell area]
      }
    }
    set best [list [net_slew $net] $start]
    foreach {lib_name area} [lsort -stride 2 -index 1 -real $ladder] {
      if {$area <= [dict get $ladder $start]} {
        continue
      }
      replace_cell $cell [lindex [get_lib_cells */$lib_name] 0]
      set slew [net_slew $net]
      if {$slew < [lindex $best 0]} {
        set best [list $slew $lib_name]
      }
      if {$slew < $slew_target} {
        break
      }
    }
    replace_cell $cell [lindex [get_lib_cells */[lindex $best 1]] 0]
    if {[lindex $best 0] >= $slew_target} {
      incr still_over
    }
    dict set sized_nets $name $net
    if {[lindex $best 1] ne $start} {
      incr resized_drivers
    }
    puts "eco: [get_full_name $cell] $start to [lindex $best 1], [format %.1f [lindex $best 0]] ps on $name"
  }
  set_max_transition $slew_limit [current_design]
  puts "eco: $resized_drivers of [dict size $sized_nets] drivers sized up for slew,\
    $still_over nets still over [format %.0f $slew_target] ps"

  dict for {name net} $sized_nets {
    set_dont_touch $net
  }
  repair_design -slew_margin $slew_margin
  dict for {name net} $sized_nets {
    unset_dont_touch $net
  }
}
# USEFUL SKEW
# A path under the setup margin into a register clocked from a lattice leaf moves that
# register's clock pin to the leaf within reach that leaves it the most setup, in and
# out, after the hold buffers that its inputs will then need. Every leaf of a clock
# carries the same ungated clock, so the move changes no function. It runs ahead of the
# repairs, which then mend the hold, and both leaf nets are routed again below.
set skew_nets {}
if {[info exists eco_skew_reach_um]} {
  set units [$block getDbUnitsPerMicron]
  set leaves {}
  foreach inst [$block getInsts] {
    if {[regexp {^clk_core_leaf\d+$} [$inst getName]]} {
      set box [$inst getBBox]
      lappend leaves [list $inst [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
                        [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
    }
  }
  proc register_slacks {register} {
    set setup inf
    set hold inf
    foreach pin [get_pins -of_objects $register -filter "direction==input"] {
      if {[get_property $pin is_clock]} {
        continue
      }
      set setup [expr {min($setup, [get_property $pin slack_max])}]
      set hold [expr {min($hold, [get_property $pin slack_min])}]
    }
    foreach pin [get_pins -of_objects $register -filter "direction==output"] {
      set setup [expr {min($setup, [get_property $pin slack_max])}]
      set hold [expr {min($hold, [get_property $pin slack_min])}]
    }
    return [list $setup $hold]
  }
  set moves 0
  # Path ends do not outlive a netlist edit, so the endpoints are taken by name first.
  set endpoints [lmap end [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 \
                             -slack_max $eco_setup] {get_full_name [$end pin]}]
  foreach endpoint $endpoints {
    set register [get_cells -of_objects [get_pins $endpoint]]
    set clock_pin [get_pins -of_objects $register -filter "is_clock == 1"]
    if {[llength $clock_pin] != 1} {
      continue
    }
    set iterm [sta::sta_to_db_pin $clock_pin]
    set home [$iterm getNet]
    set driver [$home getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^clk_core_leaf\d+$} [[$driver getInst] getName]]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
    lassign [register_slacks $register] setup hold
    set best [list [expr {min($setup, $eco_setup) - max(0, $eco_hold - $hold)}] $home $setup]
    foreach leaf $leaves {
      lassign $leaf inst leaf_x leaf_y
      set net [[$inst findITerm Y] getNet]
      if {$net eq $home || abs($leaf_x - $x) + abs($leaf_y - $y) > $eco_skew_reach_um} {
        continue
      }
      $iterm disconnect
      $iterm connect $net
      lassign [register_slacks $register] trial_setup trial_hold
      set score [expr {$trial_setup - max(0, $eco_hold - $trial_hold)}]
      if {$score > [lindex $best 0] + 1} {
        set best [list $score $net $trial_setup]
      }
      $iterm disconnect
      $iterm connect $home
    }
    if {[lindex $best 1] ne $home} {
      $iterm disconnect
      $iterm connect [lindex $best 1]
      lappend skew_nets [$home getName] [[lindex $best 1] getName]
      incr moves
      puts "eco: [get_full_name $register] to [[lindex $best 1] getName], setup [format %.1f $setup] to [format %.1f [lindex $best 2]] ps"
    }
  }
  puts "eco: $moves registers moved to another leaf"
}

repair_timing -hold -hold_margin $eco_hold -max_buffer_percent 5
repair_timing -setup -setup_margin $eco_setup -max_passes 5


set added {}
set resized_cells 0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    set resized [expr {[dict get $before [$inst getName]] ne [[$inst getMaster] getName]}]
    incr resized_cells $resized
    if {[$inst getPlacementStatus] eq "PLACED" && !$resized} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend added $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
puts "eco: [llength $added] cells added, $resized_cells resized"

# ROUTING
# With cells added, every signal wire is taken out and the design is routed again from a
# new global route; an incremental global route on the routed database stopped on false
# congestion, and the router could not repair the old wires around new guides.
# Clock nets that the repair left alone keep their wires and guides, so that the clock
# arrivals that the repair worked on stay as they were. Only nets typed CLOCK are kept,
# and at the top the original clock-gate outputs and the TAP's inverted tck are typed
# SIGNAL, so those nets are routed again.
if {[llength $added] + $resized_cells + [llength $skew_nets] > 0} {
  set touched {}
  foreach name $skew_nets {
    dict set touched $name 1
  }
  foreach inst $added {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] ne [[$inst getMaster] getName]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          dict set touched [[$iterm getNet] getName] 1
        }
      }
    }
  }
  set clock_guides {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    if {[$net getSigType] eq "CLOCK" && ![dict exists $touched [$net getName]]} {
      set guides {}
      foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                          [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
      }
      dict set clock_guides [$net getName] $guides
      continue
    }
    odb::dbWire_destroy [$net getWire]
  }
  puts "eco: [dict size $clock_guides] clock nets keep their wires"

  if {[info exists global_route_top_layer]} {
    set_routing_layers -signal $min_signal_layer-$global_route_top_layer -clock $min_clock_layer-$global_route_top_layer
  }
  foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set edge_blockages [block_partition_edges]
  global_route -congestion_iterations 100 -congestion_report_file $report_dir/5_3_eco_congestion.rpt
  set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer

  dict for {name guides} $clock_guides {
    set net [$block findNet $name]
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    foreach guide $guides {
      lassign $guide layer via_layer x_min y_min x_max y_max congested to_term jumper
      set box [odb::Rect]
      $box init $x_min $y_min $x_max $y_max
      set restored [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $restored setIsConnectedToTerm $to_term
      $restored setIsJumper $jumper
    }
  }

  filler_placement $fill_cells
  check_placement -verbose
  global_connect
  detailed_route -output_drc $report_dir/5_3_eco_drc.rpt -droute_end_iter 64 -or_seed 1 -verbose 1
  unblock_partition_edges $edge_blockages
  write_db $level_dir/5_3_eco.odb
} else {
  file copy -force $level_dir/5_2_route.odb $level_dir/5_3_eco.odb
}
