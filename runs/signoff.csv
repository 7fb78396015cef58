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
kettledrum,cell_area_um2,10053
kettledrum,core_area_um2,38166.4
kettledrum,die_area_um2,38998
kettledrum,excepted_endpoints,1310
kettledrum,exceptions,12
kettledrum,hold_slack_ns,0.011855
kettledrum,max_delays_ns,2.142
kettledrum,period_ns,0.714
kettledrum,power_mw,248.774
kettledrum,setup_slack_ns,0.02473
kettledrum,synth_cells,55795
kettledrum,timed_endpoints,62255
kettledrum,wire_length_um,638739
kettledrum4,bench_busy_end_ns,10457.2
kettledrum4,bench_busy_start_ns,9297.71
kettledrum4,bench_cycles,15531
kettledrum4,bench_idle_end_ns,10966.3
kettledrum4,bench_idle_start_ns,10538.5
kettledrum4,bench_lane_samples_per_cycle,1
kettledrum4,bench_latency_cycles,62
kettledrum4,bench_latency_spread_cycles,0
kettledrum4,bench_rail_lead_cycles,8
kettledrum4,cell_area_um2,8110.24
kettledrum4,core_area_um2,30379.1
kettledrum4,die_area_um2,31121.5
kettledrum4,excepted_endpoints,1290
kettledrum4,exceptions,12
kettledrum4,hold_slack_ns,0.012208
kettledrum4,max_delays_ns,2.142
kettledrum4,period_ns,0.714
kettledrum4,power_mw,198.911
kettledrum4,setup_slack_ns,0.040934
kettledrum4,synth_cells,44508
kettledrum4,timed_endpoints,51121
kettledrum4,wire_length_um,519447
