source $::env(FLOW_DIR)/$::env(SETTINGS)
set level_dir $::env(LEVEL_DIR)
set report_dir $level_dir/reports

read_db $level_dir/5_3_eco.odb
source $::env(FLOW_DIR)/libs.tcl
source $::env(FLOW_DIR)/net_names.tcl
source $::env(FLOW_DIR)/slew_violators.tcl
foreach corner $corners {
  read_spef -corner $corner $level_dir/5_3_eco.spef
}
set flow_test_free 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/partition_view.tcl

# THRESHOLD SWAPS
# The whole reroute of the ECO stage still moves a few paths by some ps. The kit's R and
# L cells of one function differ only in their threshold implant, so a swap between the
# two keeps every wire: R to L on the worst setup paths, L to R on the worst hold paths.
# A swap that takes the other check below its floor is undone.
set ss [sta::find_scene ss]
set ff [sta::find_scene ff]
proc worst {scene side} {
  return [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
}
set setup_start [worst $ss max]
set hold_start [worst $ff min]
puts "vt_swap: before, setup [format %.1f $setup_start] ps, hold [format %.1f $hold_start] ps"
set setup_floor [expr {min($setup_start, $swap_setup_margin_ps)}]
set hold_floor [expr {min($hold_start, $swap_hold_margin_ps)}]

proc flavour_of {inst_name from} {
  set master [get_property [get_cells $inst_name] ref_name]
  if {![regexp "^(.*_ASAP7_75t_)$from\$" $master - stem]} {
    return ""
  }
  return $stem
}

# The path's pins run from its endpoint back to the clock source, and the data path ends
# at the launching register's output. On a hold path the launching register comes last,
# since its clock-to-output delay is part of the path, and on a short path it can be the
# only L cell.
proc path_cells {path_end {launch 0}} {
  set cells {}
  foreach pin [[$path_end path] pins] {
    set cell [get_cells -of_objects $pin]
    if {[llength [get_pins -quiet -of_objects $cell -filter "is_clock == 1"]]} {
      if {[get_property $pin direction] eq "output"} {
        if {$launch} {
          lappend cells [get_full_name $cell]
        }
        break
      }
      continue
    }
    if {[get_property $pin direction] eq "output"} {
      lappend cells [get_full_name $cell]
    }
  }
  return $cells
}

# SLEW
# A pin over the slew limit after the reroute gets its net's driver in L, whose lower
# output resistance sharpens the edge.
set slew_swaps 0
foreach name [slew_violators] {
  set pin [get_pins $name]
  set net [get_nets -of_objects $pin]
  foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    set cell_name [get_full_name [get_cells -of_objects $driver]]
    set stem [flavour_of $cell_name R]
    if {$stem eq ""} {
      continue
    }
    set old [lindex [get_lib_cells */${stem}R] 0]
    replace_cell [get_cells $cell_name] [lindex [get_lib_cells */${stem}L] 0]
    if {[worst $ff min] < $hold_floor} {
      replace_cell [get_cells $cell_name] $old
      continue
    }
    incr slew_swaps
  }
}
puts "vt_swap: [llength [slew_violators]] pins over the slew limit after $slew_swaps driver swaps"

set swapped {R 0 L 0}
foreach {side corner from to margin check_corner check_side floor} \
    [list max ss R L $swap_setup_margin_ps ff min $hold_floor min ff L R $swap_hold_margin_ps ss max $setup_floor] {
  set scene [sta::find_scene $corner]
  set check_scene [sta::find_scene $check_corner]
  set tried {}
  for {set round 0} {$round < 400} {incr round} {
    set path_end [lindex [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -sort_by_slack] 0]
    if {$path_end eq "" || [sta::time_sta_ui [$path_end slack]] >= $margin} {
      break
    }
    set endpoint [get_full_name [$path_end pin]]
    if {[dict exists $tried $endpoint]} {
      puts "vt_swap: no swap left on the path to $endpoint"
      break
    }
    dict set tried $endpoint 1
    foreach name [path_cells $path_end [expr {$side eq "min"}]] {
      set stem [flavour_of $name $from]
      if {$stem eq ""} {
        continue
      }
      set old [lindex [get_lib_cells */${stem}$from] 0]
      replace_cell [get_cells $name] [lindex [get_lib_cells */${stem}$to] 0]
      if {[worst $check_scene $check_side] < $floor} {
        replace_cell [get_cells $name] $old
        continue
      }
      dict incr swapped $from
      if {[worst $scene $side] >= $margin} {
        break
      }
    }
  }
}
puts "vt_swap: [dict get $swapped R] cells R to L, [dict get $swapped L] cells L to R;\
  setup [format %.1f [worst $ss max]] ps, hold [format %.1f [worst $ff min]] ps"
write_db $level_dir/5_4_swap.odb
