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
kettledrum,cell_area_um2,9446.89
kettledrum,core_area_um2,37252.3
kettledrum,die_area_um2,38073.9
kettledrum,excepted_endpoints,1256
kettledrum,exceptions,12
kettledrum,hold_slack_ns,0.008653
kettledrum,max_delays_ns,2.142
kettledrum,period_ns,0.714
kettledrum,power_mw,245.934
kettledrum,setup_slack_ns,0.046593
kettledrum,synth_cells,53165
kettledrum,timed_endpoints,60201
kettledrum,wire_length_um,494655
kettledrum4,bench_busy_end_ns,10457.2
kettledrum4,bench_busy_start_ns,9297.71
kettledrum4,bench_cycles,15531
kettledrum4,bench_idle_end_ns,10966.3
kettledrum4,bench_idle_start_ns,10538.5
kettledrum4,bench_lane_samples_per_cycle,1
kettledrum4,bench_latency_cycles,62
kettledrum4,bench_latency_spread_cycles,0
kettledrum4,bench_rail_lead_cycles,8
kettledrum4,cell_area_um2,7705.66
kettledrum4,core_area_um2,30043.3
kettledrum4,die_area_um2,30781.6
kettledrum4,excepted_endpoints,1246
kettledrum4,exceptions,12
kettledrum4,hold_slack_ns,0.013153
kettledrum4,max_delays_ns,2.142
kettledrum4,period_ns,0.714
kettledrum4,power_mw,196.102
kettledrum4,setup_slack_ns,0.032189
kettledrum4,synth_cells,42174
kettledrum4,timed_endpoints,49439
kettledrum4,wire_length_um,425815
