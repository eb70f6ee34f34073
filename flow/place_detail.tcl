source $::env(FLOW_DIR)/$::env(SETTINGS)
set level_dir $::env(LEVEL_DIR)
set report_dir $level_dir/reports
file mkdir $report_dir

read_db $level_dir/3_2_scan.odb
source $::env(FLOW_DIR)/libs.tcl
set flow_test_free 1
read_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/partition_view.tcl
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
set_dont_use $dont_use_cells
estimate_parasitics -placement

# ELECTRICAL REPAIR
buffer_ports -inputs -outputs

# PARTITION REPEATERS
# The south row's pins face the horizontal channel, and their nets cross the north row on
# M7 to the band. Each such pin gets a repeater in the channel right beside it, so that the
# partition's driver or the band's never sees the whole crossing alone.
set block [ord::get_db_block]
set partitions [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "iqt_carrier"} continue
  set inst
}]
set dbu [$block getDbUnitsPerMicron]
set repeaters 0
if {[llength $partitions] > 0} {
  set band_south [tcl::mathfunc::max {*}[lmap inst $partitions {[$inst getBBox] yMax}]]
  foreach inst $partitions {
    if {[[$inst getBBox] yMax] >= $band_south} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $pin eq "clk_core"} continue
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
      set box [$iterm getBBox]
      if {[$box yMax] < [[$inst getBBox] yMax]} continue
      set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$box yMax] / double($dbu) + 1.0}]]
      set name repeater[incr repeaters]
      if {[$iterm isOutputSignal]} {
        insert_buffer -net [$net getName] -buffer_cell $partition_repeater -location $location \
          -buffer_name $name -net_name ${name}_net
      } else {
        insert_buffer -load_pins [get_pins [$inst getName]/$pin] -buffer_cell $partition_repeater \
          -location $location -buffer_name $name -net_name ${name}_net
      }
    }
  }
  puts "place_detail: $repeaters repeaters at the south row's pins"
}

repair_design -slew_margin 20 -cap_margin 20

# TIMING REPAIR
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -max_passes 10

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

# REPORTS
report_checks -corner ss -path_delay max -group_path_count 20 -format end > $report_dir/3_place_setup_end.rpt
report_checks -corner ss -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report_dir/3_place_setup.rpt
report_checks -corner ff -path_delay min -group_path_count 5 -digits 1 > $report_dir/3_place_hold.rpt
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/3_place_electrical.rpt
set ss [sta::find_scene ss]
set ff [sta::find_scene ff]
set summary [open $report_dir/3_place_summary.txt w]
puts $summary "wns_ss_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $ss max]]]"
puts $summary "tns_ss_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $ss max]]]"
puts $summary "hold_ff_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $ff min]]]"
puts $summary "instances [llength [get_cells *]]"
close $summary

write_db $level_dir/3_place.odb
write_verilog $level_dir/3_place.v
