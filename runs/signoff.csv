name,figure,value
cedrela_fg,bench_cycles,45308
cedrela_fg,bench_fragment_rate_mps,531.36
cedrela_fg,bench_latency_cycles,15
cedrela_fg,bench_vector_rate_mvps,1062.7
cedrela_fg,bench_virus_end_ns,41654.8
cedrela_fg,bench_virus_start_ns,234.3
cedrela_fg,cell_area_um2,8716.86
cedrela_fg,core_area_um2,41707.4
cedrela_fg,die_area_um2,43629.4
cedrela_fg,excepted_endpoints,5534
cedrela_fg,exceptions,26
cedrela_fg,hold_slack_ns,0.010453
cedrela_fg,max_delays_ns,6.941
cedrela_fg,period_ns,0.941
cedrela_fg,power_mw,100.686
cedrela_fg,setup_slack_ns,0.058439
cedrela_fg,synth_cells,45190
cedrela_fg,timed_endpoints,87693
cedrela_fg,wire_length_um,574733
cedrela_fg_full_rate,bench_cycles,45458
cedrela_fg_full_rate,bench_fragment_rate_mps,595.25
cedrela_fg_full_rate,bench_latency_cycles,15
cedrela_fg_full_rate,bench_vector_rate_mvps,1190.48
cedrela_fg_full_rate,bench_virus_end_ns,37209.9
cedrela_fg_full_rate,bench_virus_start_ns,234.3
cedrela_fg_full_rate,cell_area_um2,8720.4
cedrela_fg_full_rate,core_area_um2,41707.4
cedrela_fg_full_rate,die_area_um2,43629.4
cedrela_fg_full_rate,excepted_endpoints,5534
cedrela_fg_full_rate,exceptions,26
cedrela_fg_full_rate,hold_slack_ns,0.012445
cedrela_fg_full_rate,max_delays_ns,6.84
cedrela_fg_full_rate,period_ns,0.84
cedrela_fg_full_rate,power_mw,112.756
cedrela_fg_full_rate,setup_slack_ns,0.039167
cedrela_fg_full_rate,synth_cells,45177
cedrela_fg_full_rate,timed_endpoints,87693
cedrela_fg_full_rate,wire_length_um,583120
