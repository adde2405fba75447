name,figure,value
velella_rp,bench_flow_events_per_kcycle,333.3
velella_rp,bench_lane_events_per_kcycle,950.2
velella_rp,bench_response_cycles,9
velella_rp,cell_area_um2,9260.88
velella_rp,core_area_um2,45916.5
velella_rp,die_area_um2,47824.7
velella_rp,excepted_endpoints,30
velella_rp,exceptions,14
velella_rp,hold_slack_ns,0.007665
velella_rp,max_delays_ns,7.511
velella_rp,period_ns,1.111
velella_rp,power_mw,105.622
velella_rp,setup_slack_ns,0.037249
velella_rp,synth_cells,47465
velella_rp,timed_endpoints,57023
velella_rp,wire_length_um,546131
velella_rp_eco1,bench_flow_events_per_kcycle,333.3
velella_rp_eco1,bench_lane_events_per_kcycle,950.2
velella_rp_eco1,bench_response_cycles,9
velella_rp_eco1,cell_area_um2,9275.23
velella_rp_eco1,core_area_um2,45916.5
velella_rp_eco1,die_area_um2,47824.7
velella_rp_eco1,excepted_endpoints,30
velella_rp_eco1,exceptions,14
velella_rp_eco1,hold_slack_ns,0.007665
velella_rp_eco1,max_delays_ns,7.511
velella_rp_eco1,period_ns,1.111
velella_rp_eco1,power_mw,105.676
velella_rp_eco1,setup_slack_ns,0.039754
velella_rp_eco1,synth_cells,46941
velella_rp_eco1,timed_endpoints,57023
velella_rp_eco1,wire_length_um,546902
velella_rp_eco2,bench_flow_events_per_kcycle,333.3
velella_rp_eco2,bench_lane_events_per_kcycle,949.5
velella_rp_eco2,bench_response_cycles,9
velella_rp_eco2,cell_area_um2,9279.48
velella_rp_eco2,core_area_um2,45916.5
velella_rp_eco2,die_area_um2,47824.7
velella_rp_eco2,excepted_endpoints,30
velella_rp_eco2,exceptions,14
velella_rp_eco2,hold_slack_ns,0.007665
velella_rp_eco2,max_delays_ns,7.511
velella_rp_eco2,period_ns,1.111
velella_rp_eco2,power_mw,105.697
velella_rp_eco2,setup_slack_ns,0.046257
velella_rp_eco2,synth_cells,47382
velella_rp_eco2,timed_endpoints,57023
velella_rp_eco2,wire_length_um,547352
