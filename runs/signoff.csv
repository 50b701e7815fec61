name,figure,value
csa_port,bench_port0_credit_throttled_us,164.5
csa_port,bench_port0_rx_words_per_us,25.89
csa_port,bench_port1_credit_throttled_us,211.5
csa_port,bench_port1_rx_words_per_us,23.06
csa_port,bench_port2_credit_throttled_us,170.5
csa_port,bench_port2_rx_words_per_us,23.78
csa_port,bench_port3_credit_throttled_us,175
csa_port,bench_port3_rx_words_per_us,25.15
csa_port,bench_replay_words_per_kcycle,1000
csa_port,bench_status_latency_ns,160.28
csa_port,cell_area_um2,361254
csa_port,core_area_um2,804418
csa_port,die_area_um2,818929
csa_port,excepted_endpoints,162
csa_port,exceptions,12
csa_port,hold_slack_ns,0.016271
csa_port,max_delays_ns,9
csa_port,period_ns,9.4118
csa_port,power_mw,16.1139
csa_port,setup_slack_ns,0.01265
csa_port,synth_cells,13329
csa_port,timed_endpoints,19675
csa_port,wire_length_um,941108
csa_top,bench_port0_credit_throttled_us,164.5
csa_top,bench_port0_rx_words_per_us,25.89
csa_top,bench_port1_credit_throttled_us,211.5
csa_top,bench_port1_rx_words_per_us,23.06
csa_top,bench_port2_credit_throttled_us,170.5
csa_top,bench_port2_rx_words_per_us,23.78
csa_top,bench_port3_credit_throttled_us,175
csa_top,bench_port3_rx_words_per_us,25.15
csa_top,bench_replay_words_per_kcycle,1000
csa_top,bench_status_latency_ns,160.28
csa_top,cell_area_um2,916150
csa_top,core_area_um2,1.21287e+07
csa_top,die_area_um2,1.22357e+07
csa_top,excepted_endpoints,1046
csa_top,exceptions,16
csa_top,hold_slack_ns,-0.000661
csa_top,max_delays_ns,9
csa_top,period_ns,9.4118
csa_top,power_mw,96.5853
csa_top,setup_slack_ns,0.040223
csa_top,synth_cells,28396
csa_top,timed_endpoints,42404
csa_top,wire_length_um,4.88017e+06
