source $::env(FLOW_DIR)/$::env(SETTINGS)
set level_dir $::env(LEVEL_DIR)
set report_dir $level_dir/reports
file mkdir $report_dir

read_db $level_dir/3_2_scan.odb
source $::env(FLOW_DIR)/libs.tcl
set flow_test_free 1
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
set_dont_use $dont_use_cells
estimate_parasitics -placement

# ELECTRICAL REPAIR
buffer_ports -inputs -outputs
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
