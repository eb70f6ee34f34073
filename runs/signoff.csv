name,figure,value
iqt_carrier,bench_projection_idle_cycles,0
iqt_carrier,bench_samples_per_cycle,4
iqt_carrier,bench_solver_idle_cycles,0
iqt_carrier,bench_update_latency_cycles,788
iqt_carrier,cell_area_um2,4043.82
iqt_carrier,core_area_um2,8709.51
iqt_carrier,die_area_um2,9120.66
iqt_carrier,excepted_endpoints,0
iqt_carrier,exceptions,4
iqt_carrier,hold_slack_ns,0.011684
iqt_carrier,period_ns,1
iqt_carrier,power_mw,31.1834
iqt_carrier,setup_slack_ns,0.025166
iqt_carrier,synth_cells,26633
iqt_carrier,timed_endpoints,21660
iqt_carrier,wire_length_um,128962
iqt_top,bench_projection_idle_cycles,0
iqt_top,bench_samples_per_cycle,4
iqt_top,bench_solver_idle_cycles,0
iqt_top,bench_update_latency_cycles,788
iqt_top,cell_area_um2,6111.37
iqt_top,core_area_um2,57500.6
iqt_top,die_area_um2,58541.3
iqt_top,excepted_endpoints,250
iqt_top,exceptions,13
iqt_top,hold_slack_ns,0.005529
iqt_top,max_delays_ns,13
iqt_top,period_ns,1
iqt_top,power_mw,163.062
iqt_top,setup_slack_ns,0.003375
iqt_top,synth_cells,32409
iqt_top,timed_endpoints,48871
iqt_top,wire_length_um,310366
