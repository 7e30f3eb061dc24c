name,figure,value
frc_sampler,bench_cycles_per_pixel,2
frc_sampler,bench_latency_cycles,23
frc_sampler,cell_area_um2,3543.57
frc_sampler,core_area_um2,54580.7
frc_sampler,die_area_um2,56673.9
frc_sampler,excepted_endpoints,784
frc_sampler,exceptions,14
frc_sampler,hold_slack_ns,0.0021
frc_sampler,max_delays_ns,5.941
frc_sampler,period_ns,0.941
frc_sampler,power_mw,49.7477
frc_sampler,setup_slack_ns,0.011446
frc_sampler,synth_cells,18054
frc_sampler,timed_endpoints,20335
frc_sampler,wire_length_um,264180
