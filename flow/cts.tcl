source $::env(FLOW_DIR)/$::env(SETTINGS)
set level_dir $::env(LEVEL_DIR)
set report_dir $level_dir/reports

read_db $level_dir/3_place.odb
source $::env(FLOW_DIR)/libs.tcl
set flow_test_free 1
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
set_dont_use $dont_use_cells

# The platform estimates clock wires at 51 ohm/um, and the tree is routed on M5 at 19.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# CLOCK TREE
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -dont_use_dummy_load
set_propagated_clock [all_clocks]

# Port budgets count from the tree's mean arrival once it exists, so the SDC is read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# TIMING REPAIR
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
report_checks -corner ss -path_delay max -group_path_count 5 -digits 1 > $report_dir/4_cts_setup.rpt
report_checks -corner ff -path_delay min -group_path_count 5 -digits 1 > $report_dir/4_cts_hold.rpt
report_clock_skew > $report_dir/4_cts_skew.rpt
set ss [sta::find_scene ss]
set ff [sta::find_scene ff]
set summary [open $report_dir/4_cts_summary.txt w]
puts $summary "wns_ss_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $ss max]]]"
puts $summary "tns_ss_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $ss max]]]"
puts $summary "hold_ff_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $ff min]]]"
puts $summary "instances [llength [get_cells *]]"
close $summary

write_db $level_dir/4_cts.odb
