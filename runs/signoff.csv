name,figure,value
kettledrum,bench_busy_end_ns,10651.5
kettledrum,bench_busy_start_ns,9297.71
kettledrum,bench_cycles,15839
kettledrum,bench_idle_end_ns,11156.2
kettledrum,bench_idle_start_ns,10728.5
kettledrum,bench_lane_samples_per_cycle,1
kettledrum,bench_latency_cycles,62
kettledrum,bench_latency_spread_cycles,0
kettledrum,bench_rail_lead_cycles,8
kettledrum,cell_area_um2,8673.04
kettledrum,core_area_um2,36337.4
kettledrum,die_area_um2,37149
kettledrum,excepted_endpoints,1310
kettledrum,exceptions,12
kettledrum,hold_slack_ns,0.011893
kettledrum,max_delays_ns,2.142
kettledrum,period_ns,0.714
kettledrum,power_mw,235.256
kettledrum,setup_slack_ns,0.025647
kettledrum,standard_cell_power_mw,51.3115
kettledrum,synth_cells,47592
kettledrum,timed_endpoints,57000
kettledrum,wire_length_um,422283
kettledrum-1.0,bench_busy_end_ns,10651.5
kettledrum-1.0,bench_busy_start_ns,9297.71
kettledrum-1.0,bench_cycles,15839
kettledrum-1.0,bench_idle_end_ns,11156.2
kettledrum-1.0,bench_idle_start_ns,10728.5
kettledrum-1.0,bench_lane_samples_per_cycle,1
kettledrum-1.0,bench_latency_cycles,62
kettledrum-1.0,bench_latency_spread_cycles,0
kettledrum-1.0,bench_rail_lead_cycles,8
kettledrum-1.0,cell_area_um2,9332.98
kettledrum-1.0,core_area_um2,37252.3
kettledrum-1.0,die_area_um2,38073.9
kettledrum-1.0,excepted_endpoints,1256
kettledrum-1.0,exceptions,12
kettledrum-1.0,hold_slack_ns,0.008653
kettledrum-1.0,max_delays_ns,2.142
kettledrum-1.0,period_ns,0.714
kettledrum-1.0,power_mw,245.926
kettledrum-1.0,setup_slack_ns,0.046593
kettledrum-1.0,synth_cells,52969
kettledrum-1.0,timed_endpoints,60196
kettledrum-1.0,wire_length_um,492677
kettledrum-1.1,bench_busy_end_ns,10651.5
kettledrum-1.1,bench_busy_start_ns,9297.71
kettledrum-1.1,bench_cycles,15839
kettledrum-1.1,bench_idle_end_ns,11156.2
kettledrum-1.1,bench_idle_start_ns,10728.5
kettledrum-1.1,bench_lane_samples_per_cycle,1
kettledrum-1.1,bench_latency_cycles,62
kettledrum-1.1,bench_latency_spread_cycles,0
kettledrum-1.1,bench_rail_lead_cycles,8
kettledrum-1.1,cell_area_um2,9446.89
kettledrum-1.1,core_area_um2,37252.3
kettledrum-1.1,die_area_um2,38073.9
kettledrum-1.1,excepted_endpoints,1256
kettledrum-1.1,exceptions,12
kettledrum-1.1,hold_slack_ns,0.008653
kettledrum-1.1,max_delays_ns,2.142
kettledrum-1.1,period_ns,0.714
kettledrum-1.1,power_mw,245.934
kettledrum-1.1,setup_slack_ns,0.046593
kettledrum-1.1,synth_cells,53165
kettledrum-1.1,timed_endpoints,60198
kettledrum-1.1,wire_length_um,494714
kettledrum-1.2,bench_busy_end_ns,10651.5
kettledrum-1.2,bench_busy_start_ns,9297.71
kettledrum-1.2,bench_cycles,15839
kettledrum-1.2,bench_idle_end_ns,11156.2
kettledrum-1.2,bench_idle_start_ns,10728.5
kettledrum-1.2,bench_lane_samples_per_cycle,1
kettledrum-1.2,bench_latency_cycles,62
kettledrum-1.2,bench_latency_spread_cycles,0
kettledrum-1.2,bench_rail_lead_cycles,8
kettledrum-1.2,cell_area_um2,9446.89
kettledrum-1.2,core_area_um2,37252.3
kettledrum-1.2,die_area_um2,38073.9
kettledrum-1.2,excepted_endpoints,1256
kettledrum-1.2,exceptions,12
kettledrum-1.2,hold_slack_ns,0.008653
kettledrum-1.2,max_delays_ns,2.142
kettledrum-1.2,period_ns,0.714
kettledrum-1.2,power_mw,245.934
kettledrum-1.2,setup_slack_ns,0.046593
kettledrum-1.2,synth_cells,53165
kettledrum-1.2,timed_endpoints,60201
kettledrum-1.2,wire_length_um,494655
kettledrum-2.0,bench_busy_end_ns,10651.5
kettledrum-2.0,bench_busy_start_ns,9297.71
kettledrum-2.0,bench_cycles,15839
kettledrum-2.0,bench_idle_end_ns,11156.2
kettledrum-2.0,bench_idle_start_ns,10728.5
kettledrum-2.0,bench_lane_samples_per_cycle,1
kettledrum-2.0,bench_latency_cycles,62
kettledrum-2.0,bench_latency_spread_cycles,0
kettledrum-2.0,bench_rail_lead_cycles,8
kettledrum-2.0,cell_area_um2,10024.5
kettledrum-2.0,core_area_um2,38166.4
kettledrum-2.0,die_area_um2,38998
kettledrum-2.0,excepted_endpoints,1310
kettledrum-2.0,exceptions,12
kettledrum-2.0,hold_slack_ns,0.01203
kettledrum-2.0,max_delays_ns,2.142
kettledrum-2.0,period_ns,0.714
kettledrum-2.0,power_mw,248.356
kettledrum-2.0,setup_slack_ns,0.02344
kettledrum-2.0,synth_cells,55795
kettledrum-2.0,timed_endpoints,62255
kettledrum-2.0,wire_length_um,638769
kettledrum4,bench_busy_end_ns,10457.2
kettledrum4,bench_busy_start_ns,9297.71
kettledrum4,bench_cycles,15531
kettledrum4,bench_idle_end_ns,10966.3
kettledrum4,bench_idle_start_ns,10538.5
kettledrum4,bench_lane_samples_per_cycle,1
kettledrum4,bench_latency_cycles,62
kettledrum4,bench_latency_spread_cycles,0
kettledrum4,bench_rail_lead_cycles,8
kettledrum4,cell_area_um2,7115.1
kettledrum4,core_area_um2,29067.9
kettledrum4,die_area_um2,29794.2
kettledrum4,excepted_endpoints,1290
kettledrum4,exceptions,12
kettledrum4,hold_slack_ns,0.008508
kettledrum4,max_delays_ns,2.142
kettledrum4,period_ns,0.714
kettledrum4,power_mw,189.127
kettledrum4,setup_slack_ns,0.050539
kettledrum4,standard_cell_power_mw,41.7444
kettledrum4,synth_cells,39440
kettledrum4,timed_endpoints,46917
kettledrum4,wire_length_um,343871
kettledrum4-1.3,bench_busy_end_ns,10457.2
kettledrum4-1.3,bench_busy_start_ns,9297.71
kettledrum4-1.3,bench_cycles,15531
kettledrum4-1.3,bench_idle_end_ns,10966.3
kettledrum4-1.3,bench_idle_start_ns,10538.5
kettledrum4-1.3,bench_lane_samples_per_cycle,1
kettledrum4-1.3,bench_latency_cycles,62
kettledrum4-1.3,bench_latency_spread_cycles,0
kettledrum4-1.3,bench_rail_lead_cycles,8
kettledrum4-1.3,cell_area_um2,7705.66
kettledrum4-1.3,core_area_um2,30043.3
kettledrum4-1.3,die_area_um2,30781.6
kettledrum4-1.3,excepted_endpoints,1246
kettledrum4-1.3,exceptions,12
kettledrum4-1.3,hold_slack_ns,0.013153
kettledrum4-1.3,max_delays_ns,2.142
kettledrum4-1.3,period_ns,0.714
kettledrum4-1.3,power_mw,196.102
kettledrum4-1.3,setup_slack_ns,0.032189
kettledrum4-1.3,synth_cells,42174
kettledrum4-1.3,timed_endpoints,49439
kettledrum4-1.3,wire_length_um,425815
kettledrum4-2.0,bench_busy_end_ns,10457.2
kettledrum4-2.0,bench_busy_start_ns,9297.71
kettledrum4-2.0,bench_cycles,15531
kettledrum4-2.0,bench_idle_end_ns,10966.3
kettledrum4-2.0,bench_idle_start_ns,10538.5
kettledrum4-2.0,bench_lane_samples_per_cycle,1
kettledrum4-2.0,bench_latency_cycles,62
kettledrum4-2.0,bench_latency_spread_cycles,0
kettledrum4-2.0,bench_rail_lead_cycles,8
kettledrum4-2.0,cell_area_um2,8110.82
kettledrum4-2.0,core_area_um2,30379.1
kettledrum4-2.0,die_area_um2,31121.5
kettledrum4-2.0,excepted_endpoints,1290
kettledrum4-2.0,exceptions,12
kettledrum4-2.0,hold_slack_ns,0.010561
kettledrum4-2.0,max_delays_ns,2.142
kettledrum4-2.0,period_ns,0.714
kettledrum4-2.0,power_mw,198.927
kettledrum4-2.0,setup_slack_ns,0.022962
kettledrum4-2.0,synth_cells,44508
kettledrum4-2.0,timed_endpoints,51121
kettledrum4-2.0,wire_length_um,519475
