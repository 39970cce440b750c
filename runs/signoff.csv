name,figure,value
txbuf,bench_cycles,21744
txbuf,bench_line_rate_pct,115.01
txbuf,bench_pace_default_rate_pct,99.9851
txbuf,bench_pace_gain100_rate_pct,100.003
txbuf,bench_short_frame_start_gap,3
txbuf,bench_single_class_rate_pct_latency24,125.49
txbuf,bench_single_class_rate_pct_latency32,116.46
txbuf,bench_single_class_rate_pct_latency40,104.28
txbuf,bench_single_class_rate_pct_latency48,95.17
txbuf,bench_single_class_rate_pct_latency52,90.99
txbuf,bench_single_class_rate_pct_latency56,87.16
txbuf,bench_single_class_rate_pct_latency64,79.5
txbuf,bench_single_class_rate_pct_latency80,70.56
txbuf,bench_single_class_share_pct_latency24,116.4
txbuf,bench_single_class_share_pct_latency32,108.02
txbuf,bench_single_class_share_pct_latency40,96.72
txbuf,bench_single_class_share_pct_latency48,88.28
txbuf,bench_single_class_share_pct_latency52,84.4
txbuf,bench_single_class_share_pct_latency56,80.84
txbuf,bench_single_class_share_pct_latency64,73.74
txbuf,bench_single_class_share_pct_latency80,65.44
txbuf,cell_area_um2,15597.1
txbuf,core_area_um2,55798.1
txbuf,die_area_um2,57914.9
txbuf,excepted_endpoints,598
txbuf,exceptions,17
txbuf,hold_slack_ns,0.004385
txbuf,max_delays_ns,4.48
txbuf,period_ns,1.06667
txbuf,power_mw,134.919
txbuf,setup_slack_ns,0.002678
txbuf,synth_cells,82356
txbuf,timed_endpoints,88361
txbuf,wire_length_um,1.16541e+06
