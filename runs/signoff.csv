name,figure,value
velella_rp,bench_flow_events_per_kcycle,333.3
velella_rp,bench_lane_events_per_kcycle,946.4
velella_rp,bench_response_cycles,9
velella_rp,cell_area_um2,9384.97
velella_rp,core_area_um2,45916.5
velella_rp,die_area_um2,47824.7
velella_rp,excepted_endpoints,30
velella_rp,exceptions,14
velella_rp,hold_slack_ns,0.008342
velella_rp,max_delays_ns,7.511
velella_rp,period_ns,1.111
velella_rp,power_mw,107.057
velella_rp,setup_slack_ns,0.040412
velella_rp,synth_cells,47871
velella_rp,timed_endpoints,57031
velella_rp,wire_length_um,545593
velella_rp_1g,bench_flow_events_per_kcycle,333.3
velella_rp_1g,bench_lane_events_per_kcycle,949
velella_rp_1g,bench_response_cycles,9
velella_rp_1g,cell_area_um2,9183.58
velella_rp_1g,core_area_um2,45916.5
velella_rp_1g,die_area_um2,47824.7
velella_rp_1g,excepted_endpoints,30
velella_rp_1g,exceptions,14
velella_rp_1g,hold_slack_ns,0.001464
velella_rp_1g,max_delays_ns,7.4
velella_rp_1g,period_ns,1
velella_rp_1g,power_mw,119.05
velella_rp_1g,setup_slack_ns,0.005692
velella_rp_1g,synth_cells,47927
velella_rp_1g,timed_endpoints,57031
velella_rp_1g,wire_length_um,548935
velella_rp_compact,bench_flow_events_per_kcycle,333.3
velella_rp_compact,bench_lane_events_per_kcycle,945.9
velella_rp_compact,bench_response_cycles,9
velella_rp_compact,cell_area_um2,9275.26
velella_rp_compact,core_area_um2,38435.4
velella_rp_compact,die_area_um2,40182.2
velella_rp_compact,excepted_endpoints,30
velella_rp_compact,exceptions,14
velella_rp_compact,hold_slack_ns,0.005014
velella_rp_compact,max_delays_ns,7.511
velella_rp_compact,period_ns,1.111
velella_rp_compact,power_mw,106.895
velella_rp_compact,setup_slack_ns,0.041024
velella_rp_compact,synth_cells,47847
velella_rp_compact,timed_endpoints,57067
velella_rp_compact,wire_length_um,531999
velella_rp_eco1,bench_flow_events_per_kcycle,333.3
velella_rp_eco1,bench_lane_events_per_kcycle,946.4
velella_rp_eco1,bench_response_cycles,9
velella_rp_eco1,cell_area_um2,9401.48
velella_rp_eco1,core_area_um2,45916.5
velella_rp_eco1,die_area_um2,47824.7
velella_rp_eco1,excepted_endpoints,30
velella_rp_eco1,exceptions,14
velella_rp_eco1,hold_slack_ns,0.008342
velella_rp_eco1,max_delays_ns,7.511
velella_rp_eco1,period_ns,1.111
velella_rp_eco1,power_mw,107.1
velella_rp_eco1,setup_slack_ns,0.038541
velella_rp_eco1,synth_cells,47728
velella_rp_eco1,timed_endpoints,57031
velella_rp_eco1,wire_length_um,548030
velella_rp_eco2,bench_flow_events_per_kcycle,333.3
velella_rp_eco2,bench_lane_events_per_kcycle,945.9
velella_rp_eco2,bench_response_cycles,9
velella_rp_eco2,cell_area_um2,9403.81
velella_rp_eco2,core_area_um2,45916.5
velella_rp_eco2,die_area_um2,47824.7
velella_rp_eco2,excepted_endpoints,30
velella_rp_eco2,exceptions,14
velella_rp_eco2,hold_slack_ns,0.008342
velella_rp_eco2,max_delays_ns,7.511
velella_rp_eco2,period_ns,1.111
velella_rp_eco2,power_mw,107.118
velella_rp_eco2,setup_slack_ns,0.038487
velella_rp_eco2,synth_cells,47654
velella_rp_eco2,timed_endpoints,57031
velella_rp_eco2,wire_length_um,548369
velella_rp_eco3,bench_flow_events_per_kcycle,333.3
velella_rp_eco3,bench_lane_events_per_kcycle,945.9
velella_rp_eco3,bench_response_cycles,9
velella_rp_eco3,cell_area_um2,9426.44
velella_rp_eco3,core_area_um2,45916.5
velella_rp_eco3,die_area_um2,47824.7
velella_rp_eco3,excepted_endpoints,30
velella_rp_eco3,exceptions,14
velella_rp_eco3,hold_slack_ns,0.002747
velella_rp_eco3,max_delays_ns,7.511
velella_rp_eco3,period_ns,1.111
velella_rp_eco3,power_mw,107.192
velella_rp_eco3,setup_slack_ns,0.038838
velella_rp_eco3,synth_cells,47732
velella_rp_eco3,timed_endpoints,57067
velella_rp_eco3,wire_length_um,549325
velella_rp_spare,bench_flow_events_per_kcycle,333.3
velella_rp_spare,bench_lane_events_per_kcycle,945.9
velella_rp_spare,bench_response_cycles,9
velella_rp_spare,cell_area_um2,9426.44
velella_rp_spare,core_area_um2,45916.5
velella_rp_spare,die_area_um2,47824.7
velella_rp_spare,excepted_endpoints,30
velella_rp_spare,exceptions,14
velella_rp_spare,hold_slack_ns,0.00274
velella_rp_spare,max_delays_ns,7.511
velella_rp_spare,period_ns,1.111
velella_rp_spare,power_mw,107.149
velella_rp_spare,setup_slack_ns,0.038838
velella_rp_spare,synth_cells,47654
velella_rp_spare,timed_endpoints,57067
velella_rp_spare,wire_length_um,548960
