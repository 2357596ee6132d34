name,figure,value
sussexite_agg,bench_contribution_cycles_per_packet,4
sussexite_agg,bench_release_cycles_per_release,8
sussexite_agg,bench_workload_end_ns,15376.4
sussexite_agg,bench_workload_start_ns,980.4
sussexite_agg,cell_area_um2,12903.6
sussexite_agg,core_area_um2,58632.6
sussexite_agg,die_area_um2,59129.9
sussexite_agg,excepted_endpoints,2097
sussexite_agg,exceptions,13
sussexite_agg,hold_slack_ns,0.0005
sussexite_agg,max_delays_ns,13
sussexite_agg,period_ns,1
sussexite_agg,power_mw,86.2253
sussexite_agg,setup_slack_ns,0.009129
sussexite_agg,synth_cells,74123
sussexite_agg,timed_endpoints,98449
sussexite_agg,wire_length_um,947060
sussexite_agg_eco1,bench_contribution_cycles_per_packet,4
sussexite_agg_eco1,bench_release_cycles_per_release,8
sussexite_agg_eco1,bench_workload_end_ns,15376.4
sussexite_agg_eco1,bench_workload_start_ns,980.4
sussexite_agg_eco1,cell_area_um2,13003.1
sussexite_agg_eco1,core_area_um2,58632.6
sussexite_agg_eco1,die_area_um2,59129.9
sussexite_agg_eco1,excepted_endpoints,2097
sussexite_agg_eco1,exceptions,13
sussexite_agg_eco1,hold_slack_ns,0.002328
sussexite_agg_eco1,max_delays_ns,13
sussexite_agg_eco1,period_ns,1
sussexite_agg_eco1,power_mw,87.0425
sussexite_agg_eco1,setup_slack_ns,0.002517
sussexite_agg_eco1,synth_cells,74468
sussexite_agg_eco1,timed_endpoints,98494
sussexite_agg_eco1,wire_length_um,964516
