name,figure,value
bobolink_spf,bench_commands_per_cycle,1
bobolink_spf,bench_cycles,42256
bobolink_spf,bench_fill_beats_per_cycle,1
bobolink_spf,bench_fill_credit_loop_cycles,6
bobolink_spf,bench_hit_beats_per_cycle,1
bobolink_spf,bench_hit_latency_cycles,10
bobolink_spf,cell_area_um2,17784.5
bobolink_spf,core_area_um2,494308
bobolink_spf,die_area_um2,494681
bobolink_spf,excepted_endpoints,2422
bobolink_spf,exceptions,23
bobolink_spf,hold_slack_ns,0.001429
bobolink_spf,max_delays_ns,10.2765
bobolink_spf,multicycles,3
bobolink_spf,period_ns,0.851
bobolink_spf,power_mw,550.546
bobolink_spf,setup_slack_ns,0.000829
bobolink_spf,synth_cells,72829
bobolink_spf,timed_endpoints,110226
bobolink_spf,wire_length_um,1.30068e+06
spf_slice,bench_commands_per_cycle,1
spf_slice,bench_cycles,42256
spf_slice,bench_fill_beats_per_cycle,1
spf_slice,bench_fill_credit_loop_cycles,6
spf_slice,bench_hit_beats_per_cycle,1
spf_slice,bench_hit_latency_cycles,10
spf_slice,cell_area_um2,6356.91
spf_slice,core_area_um2,27982.4
spf_slice,die_area_um2,29496.9
spf_slice,excepted_endpoints,68
spf_slice,exceptions,7
spf_slice,hold_slack_ns,0.00347
spf_slice,max_delays_ns,7.851
spf_slice,period_ns,0.851
spf_slice,power_mw,64.9688
spf_slice,setup_slack_ns,0.014292
spf_slice,synth_cells,33088
spf_slice,timed_endpoints,34594
spf_slice,wire_length_um,449975
