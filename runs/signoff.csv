name,figure,value
frc_sampler,bench_cycles_per_pixel,2
frc_sampler,bench_latency_cycles,23
frc_sampler,cell_area_um2,4042.7
frc_sampler,core_area_um2,48845.4
frc_sampler,die_area_um2,50826.7
frc_sampler,excepted_endpoints,46
frc_sampler,exceptions,11
frc_sampler,hold_slack_ns,0.000887
frc_sampler,max_delays_ns,0.833
frc_sampler,period_ns,0.833
frc_sampler,power_mw,57.6591
frc_sampler,setup_slack_ns,0.000117
frc_sampler,synth_cells,20794
frc_sampler,timed_endpoints,27185
frc_sampler,wire_length_um,278997
frc_sampler_compact,bench_cycles_per_pixel,2
frc_sampler_compact,bench_latency_cycles,23
frc_sampler_compact,cell_area_um2,4049.78
frc_sampler_compact,core_area_um2,42730.3
frc_sampler_compact,die_area_um2,44617.1
frc_sampler_compact,excepted_endpoints,46
frc_sampler_compact,exceptions,11
frc_sampler_compact,hold_slack_ns,0.002614
frc_sampler_compact,max_delays_ns,0.833
frc_sampler_compact,period_ns,0.833
frc_sampler_compact,power_mw,57.7602
frc_sampler_compact,setup_slack_ns,0.00919
frc_sampler_compact,synth_cells,20794
frc_sampler_compact,timed_endpoints,27185
frc_sampler_compact,wire_length_um,272408
frc_sampler_eco2,bench_cycles_per_pixel,2
frc_sampler_eco2,bench_latency_cycles,23
frc_sampler_eco2,cell_area_um2,3513.79
frc_sampler_eco2,core_area_um2,48845.4
frc_sampler_eco2,die_area_um2,50826.7
frc_sampler_eco2,excepted_endpoints,46
frc_sampler_eco2,exceptions,11
frc_sampler_eco2,hold_slack_ns,0.002254
frc_sampler_eco2,max_delays_ns,0.941
frc_sampler_eco2,period_ns,0.941
frc_sampler_eco2,power_mw,49.2606
frc_sampler_eco2,setup_slack_ns,0.016909
frc_sampler_eco2,synth_cells,18246
frc_sampler_eco2,timed_endpoints,24517
frc_sampler_eco2,wire_length_um,260757
