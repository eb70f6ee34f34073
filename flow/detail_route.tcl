source $::env(FLOW_DIR)/$::env(SETTINGS)
set level_dir $::env(LEVEL_DIR)
set report_dir $level_dir/reports

read_db $level_dir/5_1_grt.odb
source $::env(FLOW_DIR)/libs.tcl
source $::env(FLOW_DIR)/partition_edges.tcl

# DETAILED ROUTE
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set edge_blockages [block_partition_edges]
detailed_route -output_drc $report_dir/5_2_route_drc.rpt -droute_end_iter 64 -or_seed 1 -verbose 1

# ANTENNAS
# The kit's technology LEF states no antenna rules, so this is a record only.
check_antennas -report_file $report_dir/5_2_antennas.rpt

unblock_partition_edges $edge_blockages
write_db $level_dir/5_2_route.odb
