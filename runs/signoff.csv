name,figure,value
frc_sampler,bench_cycles_per_pixel,2
frc_sampler,bench_latency_cycles,23
frc_sampler,cell_area_um2,3490.1
frc_sampler,core_area_um2,48845.4
frc_sampler,die_area_um2,50826.7
frc_sampler,excepted_endpoints,46
frc_sampler,exceptions,12
frc_sampler,hold_slack_ns,0.005775
frc_sampler,max_delays_ns,0.941
frc_sampler,period_ns,0.941
frc_sampler,power_mw,49.1846
frc_sampler,setup_slack_ns,0.018985
frc_sampler,synth_cells,18471
frc_sampler,timed_endpoints,20367
frc_sampler,wire_length_um,262029
frc_sampler_eco1,bench_cycles_per_pixel,2
frc_sampler_eco1,bench_latency_cycles,23
frc_sampler_eco1,cell_area_um2,3491.05
frc_sampler_eco1,core_area_um2,48845.4
frc_sampler_eco1,die_area_um2,50826.7
frc_sampler_eco1,excepted_endpoints,46
frc_sampler_eco1,exceptions,11
frc_sampler_eco1,hold_slack_ns,0.005775
frc_sampler_eco1,max_delays_ns,0.941
frc_sampler_eco1,period_ns,0.941
frc_sampler_eco1,power_mw,49.1846
frc_sampler_eco1,setup_slack_ns,0.018418
frc_sampler_eco1,synth_cells,18227
frc_sampler_eco1,timed_endpoints,24478
frc_sampler_eco1,wire_length_um,262096
