name,figure,value
kettledrum,bench_busy_end_ns,10457.2
kettledrum,bench_busy_start_ns,9297.71
kettledrum,bench_cycles,15531
kettledrum,bench_idle_end_ns,10966.3
kettledrum,bench_idle_start_ns,10538.5
kettledrum,bench_lane_samples_per_cycle,1
kettledrum,bench_latency_cycles,62
kettledrum,bench_latency_spread_cycles,0
kettledrum,bench_rail_lead_cycles,8
kettledrum,cell_area_um2,7612.68
kettledrum,core_area_um2,30043.3
kettledrum,die_area_um2,30781.6
kettledrum,excepted_endpoints,1246
kettledrum,exceptions,12
kettledrum,hold_slack_ns,0.013193
kettledrum,max_delays_ns,2.142
kettledrum,period_ns,0.714
kettledrum,power_mw,196.057
kettledrum,setup_slack_ns,0.03517
kettledrum,synth_cells,42530
kettledrum,timed_endpoints,49434
kettledrum,wire_length_um,396764
