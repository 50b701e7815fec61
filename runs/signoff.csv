name,figure,value
csa_port,bench_port0_credit_throttled_us,171.5
csa_port,bench_port0_rx_words_per_us,26.11
csa_port,bench_port1_credit_throttled_us,166
csa_port,bench_port1_rx_words_per_us,26.08
csa_port,bench_port2_credit_throttled_us,161.5
csa_port,bench_port2_rx_words_per_us,22.77
csa_port,bench_port3_credit_throttled_us,161.5
csa_port,bench_port3_rx_words_per_us,26.14
csa_port,bench_replay_words_per_kcycle,1000
csa_port,bench_status_latency_ns,160.856
csa_port,cell_area_um2,365139
csa_port,core_area_um2,812272
csa_port,die_area_um2,826849
csa_port,excepted_endpoints,162
csa_port,exceptions,12
csa_port,hold_slack_ns,0.019504
csa_port,max_delays_ns,9
csa_port,period_ns,9.4118
csa_port,power_mw,16.7475
csa_port,setup_slack_ns,0.010723
csa_port,synth_cells,13252
csa_port,timed_endpoints,19927
csa_port,wire_length_um,962948
csa_top,bench_port0_credit_throttled_us,171.5
csa_top,bench_port0_rx_words_per_us,26.11
csa_top,bench_port1_credit_throttled_us,166
csa_top,bench_port1_rx_words_per_us,26.08
csa_top,bench_port2_credit_throttled_us,161.5
csa_top,bench_port2_rx_words_per_us,22.77
csa_top,bench_port3_credit_throttled_us,161.5
csa_top,bench_port3_rx_words_per_us,26.14
csa_top,bench_replay_words_per_kcycle,1000
csa_top,bench_status_latency_ns,160.856
csa_top,cell_area_um2,917125
csa_top,core_area_um2,1.2197e+07
csa_top,die_area_um2,1.23043e+07
csa_top,excepted_endpoints,1055
csa_top,exceptions,16
csa_top,hold_slack_ns,0.041128
csa_top,max_delays_ns,9
csa_top,period_ns,9.4118
csa_top,power_mw,100.187
csa_top,setup_slack_ns,0.015439
csa_top,synth_cells,28395
csa_top,timed_endpoints,42421
csa_top,wire_length_um,4.88949e+06
