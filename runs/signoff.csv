name,figure,value
lnk_top,bench_cycles,12839
lnk_top,bench_halfflit_rate_permille,937
lnk_top,bench_tx_latency_cycles,8
lnk_top,cell_area_um2,11185.4
lnk_top,core_area_um2,28240.4
lnk_top,die_area_um2,29642.4
lnk_top,excepted_endpoints,2882
lnk_top,exceptions,26
lnk_top,hold_slack_ns,0.004373
lnk_top,max_delays_ns,1.7
lnk_top,period_ns,1
lnk_top,power_mw,114.282
lnk_top,setup_slack_ns,0.009053
lnk_top,synth_cells,65266
lnk_top,timed_endpoints,63952
lnk_top,wire_length_um,528881
lnk_top_eco1,bench_cycles,12839
lnk_top_eco1,bench_halfflit_rate_permille,937
lnk_top_eco1,bench_tx_latency_cycles,8
lnk_top_eco1,cell_area_um2,11196
lnk_top_eco1,core_area_um2,28240.4
lnk_top_eco1,die_area_um2,29642.4
lnk_top_eco1,excepted_endpoints,2950
lnk_top_eco1,exceptions,26
lnk_top_eco1,hold_slack_ns,0.004387
lnk_top_eco1,max_delays_ns,1.7
lnk_top_eco1,period_ns,1
lnk_top_eco1,power_mw,114.31
lnk_top_eco1,setup_slack_ns,0.007956
lnk_top_eco1,synth_cells,65309
lnk_top_eco1,timed_endpoints,64000
lnk_top_eco1,wire_length_um,533467
