name,figure,value
cedrela_fg,bench_cycles,45308
cedrela_fg,bench_fragment_rate_mps,531.36
cedrela_fg,bench_latency_cycles,15
cedrela_fg,bench_vector_rate_mvps,1062.7
cedrela_fg,bench_virus_end_ns,41654.8
cedrela_fg,bench_virus_start_ns,234.3
cedrela_fg,cell_area_um2,8666.54
cedrela_fg,core_area_um2,41707.4
cedrela_fg,die_area_um2,43629.4
cedrela_fg,excepted_endpoints,5542
cedrela_fg,exceptions,25
cedrela_fg,hold_slack_ns,0.011716
cedrela_fg,max_delays_ns,6.941
cedrela_fg,period_ns,0.941
cedrela_fg,power_mw,100.758
cedrela_fg,setup_slack_ns,0.070326
cedrela_fg,synth_cells,44702
cedrela_fg,timed_endpoints,87687
cedrela_fg,wire_length_um,587029
cedrela_fg_full_rate,bench_cycles,45458
cedrela_fg_full_rate,bench_fragment_rate_mps,595.25
cedrela_fg_full_rate,bench_latency_cycles,15
cedrela_fg_full_rate,bench_vector_rate_mvps,1190.48
cedrela_fg_full_rate,bench_virus_end_ns,37209.9
cedrela_fg_full_rate,bench_virus_start_ns,234.3
cedrela_fg_full_rate,cell_area_um2,8680.83
cedrela_fg_full_rate,core_area_um2,41707.4
cedrela_fg_full_rate,die_area_um2,43629.4
cedrela_fg_full_rate,excepted_endpoints,5546
cedrela_fg_full_rate,exceptions,25
cedrela_fg_full_rate,hold_slack_ns,0.012293
cedrela_fg_full_rate,max_delays_ns,6.84
cedrela_fg_full_rate,period_ns,0.84
cedrela_fg_full_rate,power_mw,112.587
cedrela_fg_full_rate,setup_slack_ns,0.028432
cedrela_fg_full_rate,synth_cells,45086
cedrela_fg_full_rate,timed_endpoints,87689
cedrela_fg_full_rate,wire_length_um,586114
