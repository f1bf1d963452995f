name,figure,value
lapidary_fxap,bench_antinoise_latency_cycles,22
lapidary_fxap,bench_filterx_cycles,1765
lapidary_fxap,bench_gram_cycles,976
lapidary_fxap,bench_mbist_cycles,10367
lapidary_fxap,bench_sample_cycles,29398
lapidary_fxap,bench_solve_cycles,1433
lapidary_fxap,bench_update_cycles,24990
lapidary_fxap,bench_update_end_ns,1.05301e+06
lapidary_fxap,bench_update_start_ns,859321
lapidary_fxap,cell_area_um2,2.28378e+06
lapidary_fxap,core_area_um2,6.37839e+06
lapidary_fxap,die_area_um2,6.92157e+06
lapidary_fxap,die_aspect,1.60139
lapidary_fxap,excepted_endpoints,107100
lapidary_fxap,exceptions,14
lapidary_fxap,hold_slack_ns,0.038636
lapidary_fxap,max_delays_ns,47.7505
lapidary_fxap,period_ns,7.7505
lapidary_fxap,power_mw,143.422
lapidary_fxap,setup_slack_ns,0.218543
lapidary_fxap,synth_cells,110211
lapidary_fxap,timed_endpoints,255534
lapidary_fxap,wire_length_um,1.09313e+07
lapidary_fxap_eco,bench_antinoise_latency_cycles,22
lapidary_fxap_eco,bench_filterx_cycles,1765
lapidary_fxap_eco,bench_gram_cycles,976
lapidary_fxap_eco,bench_mbist_cycles,10367
lapidary_fxap_eco,bench_sample_cycles,29398
lapidary_fxap_eco,bench_solve_cycles,1433
lapidary_fxap_eco,bench_update_cycles,24990
lapidary_fxap_eco,bench_update_end_ns,1.05301e+06
lapidary_fxap_eco,bench_update_start_ns,859321
lapidary_fxap_eco,cell_area_um2,2.26374e+06
lapidary_fxap_eco,core_area_um2,6.37839e+06
lapidary_fxap_eco,die_area_um2,6.92157e+06
lapidary_fxap_eco,die_aspect,1.60139
lapidary_fxap_eco,excepted_endpoints,103204
lapidary_fxap_eco,exceptions,14
lapidary_fxap_eco,hold_slack_ns,0.048267
lapidary_fxap_eco,max_delays_ns,47.7505
lapidary_fxap_eco,period_ns,7.7505
lapidary_fxap_eco,power_mw,135.783
lapidary_fxap_eco,setup_slack_ns,0.036087
lapidary_fxap_eco,synth_cells,107490
lapidary_fxap_eco,timed_endpoints,246450
lapidary_fxap_eco,wire_length_um,1.12724e+07
