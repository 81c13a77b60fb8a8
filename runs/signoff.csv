name,figure,value
lnk_top,bench_cycles,12839
lnk_top,bench_halfflit_rate_permille,937
lnk_top,bench_tx_latency_cycles,8
