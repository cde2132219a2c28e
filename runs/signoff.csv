name,figure,value
nlc_tile,bench_sample_latency_cycles,10
nlc_tile,bench_samples_per_cycle,32
nlc_tile,cell_area_um2,3036.71
nlc_tile,core_area_um2,5281.75
nlc_tile,die_area_um2,5603.09
nlc_tile,excepted_endpoints,0
nlc_tile,exceptions,3
nlc_tile,hold_slack_ns,0.007936
nlc_tile,period_ns,0.941
nlc_tile,power_mw,12.8307
nlc_tile,setup_slack_ns,0.026126
nlc_tile,synth_cells,22120
nlc_tile,timed_endpoints,5706
nlc_tile,wire_length_um,70021.9
nlc_top,bench_sample_latency_cycles,10
nlc_top,bench_samples_per_cycle,32
nlc_top,cell_area_um2,4014.62
nlc_top,core_area_um2,76866.8
nlc_top,die_area_um2,77470.6
nlc_top,excepted_endpoints,1056
nlc_top,exceptions,19
nlc_top,hold_slack_ns,0.005825
nlc_top,max_delays_ns,15.501
nlc_top,period_ns,0.941
nlc_top,power_mw,177.984
nlc_top,setup_slack_ns,0.010987
nlc_top,synth_cells,15688
nlc_top,timed_endpoints,23497
nlc_top,wire_length_um,626523
