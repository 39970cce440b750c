name,figure,value
txbuf,bench_all_busy_rate_pct_latency160,118.51
txbuf,bench_all_busy_rate_pct_latency240,117.16
txbuf,bench_all_busy_rate_pct_latency270,105.67
txbuf,bench_all_busy_rate_pct_latency290,98.25
txbuf,bench_all_busy_rate_pct_latency320,89.36
txbuf,bench_all_busy_rate_pct_latency64,118.59
txbuf,bench_all_busy_share_pct_latency160,109.92
txbuf,bench_all_busy_share_pct_latency240,108.67
txbuf,bench_all_busy_share_pct_latency270,98.01
txbuf,bench_all_busy_share_pct_latency290,91.13
txbuf,bench_all_busy_share_pct_latency320,82.88
txbuf,bench_all_busy_share_pct_latency64,110
txbuf,bench_cycles,21824
txbuf,bench_grant_to_first_word_cycles,5
txbuf,bench_line_rate_pct,115.17
txbuf,bench_pace_default_rate_pct,99.9767
txbuf,bench_pace_gain100_rate_pct,99.9862
txbuf,bench_short_frame_start_gap,3
txbuf,bench_short_read_most_tags,47
txbuf,bench_single_class_rate_pct_latency24,115.03
txbuf,bench_single_class_rate_pct_latency32,115
txbuf,bench_single_class_rate_pct_latency40,115
txbuf,bench_single_class_rate_pct_latency48,114.91
txbuf,bench_single_class_rate_pct_latency52,115.03
txbuf,bench_single_class_rate_pct_latency56,113.62
txbuf,bench_single_class_rate_pct_latency64,103.5
txbuf,bench_single_class_rate_pct_latency80,86.08
txbuf,bench_single_class_share_pct_latency24,106.69
txbuf,bench_single_class_share_pct_latency32,106.67
txbuf,bench_single_class_share_pct_latency40,106.67
txbuf,bench_single_class_share_pct_latency48,106.59
txbuf,bench_single_class_share_pct_latency52,106.69
txbuf,bench_single_class_share_pct_latency56,105.39
txbuf,bench_single_class_share_pct_latency64,96
txbuf,bench_single_class_share_pct_latency80,79.84
txbuf,cell_area_um2,14714
txbuf,core_area_um2,53957.5
txbuf,die_area_um2,56040.4
txbuf,excepted_endpoints,905
txbuf,exceptions,17
txbuf,hold_slack_ns,0.006957
txbuf,max_delays_ns,7.48
txbuf,own_power_mw,36.1681
txbuf,period_ns,1.06667
txbuf,power_mw,129.149
txbuf,setup_slack_ns,0.006396
txbuf,synth_cells,71451
txbuf,timed_endpoints,142112
txbuf,wire_length_um,1.12236e+06
txbuf_eco,bench_all_busy_rate_pct_latency160,121.4
txbuf_eco,bench_all_busy_rate_pct_latency240,117.67
txbuf_eco,bench_all_busy_rate_pct_latency270,105.52
txbuf_eco,bench_all_busy_rate_pct_latency290,98.4
txbuf_eco,bench_all_busy_rate_pct_latency320,89.71
txbuf_eco,bench_all_busy_rate_pct_latency64,121.93
txbuf_eco,bench_all_busy_share_pct_latency160,112.6
txbuf_eco,bench_all_busy_share_pct_latency240,109.15
txbuf_eco,bench_all_busy_share_pct_latency270,97.87
txbuf_eco,bench_all_busy_share_pct_latency290,91.27
txbuf_eco,bench_all_busy_share_pct_latency320,83.21
txbuf_eco,bench_all_busy_share_pct_latency64,113.1
txbuf_eco,bench_cycles,21844
txbuf_eco,bench_grant_to_first_word_cycles,5
txbuf_eco,bench_line_rate_pct,115.24
txbuf_eco,bench_pace_default_rate_pct,99.9798
txbuf_eco,bench_pace_gain100_rate_pct,100.002
txbuf_eco,bench_short_frame_start_gap,3
txbuf_eco,bench_short_read_most_tags,47
txbuf_eco,bench_single_class_rate_pct_latency24,115
txbuf_eco,bench_single_class_rate_pct_latency32,115.03
txbuf_eco,bench_single_class_rate_pct_latency40,115.03
txbuf_eco,bench_single_class_rate_pct_latency48,115
txbuf_eco,bench_single_class_rate_pct_latency52,115
txbuf_eco,bench_single_class_rate_pct_latency56,113.7
txbuf_eco,bench_single_class_rate_pct_latency64,103.5
txbuf_eco,bench_single_class_rate_pct_latency80,86.12
txbuf_eco,bench_single_class_share_pct_latency24,106.67
txbuf_eco,bench_single_class_share_pct_latency32,106.69
txbuf_eco,bench_single_class_share_pct_latency40,106.69
txbuf_eco,bench_single_class_share_pct_latency48,106.67
txbuf_eco,bench_single_class_share_pct_latency52,106.67
txbuf_eco,bench_single_class_share_pct_latency56,105.47
txbuf_eco,bench_single_class_share_pct_latency64,96
txbuf_eco,bench_single_class_share_pct_latency80,79.88
txbuf_eco,cell_area_um2,16335.4
txbuf_eco,core_area_um2,57177.5
txbuf_eco,die_area_um2,59321.1
txbuf_eco,excepted_endpoints,598
txbuf_eco,exceptions,17
txbuf_eco,hold_slack_ns,0.006392
txbuf_eco,max_delays_ns,4.48
txbuf_eco,period_ns,1.06667
txbuf_eco,power_mw,136.257
txbuf_eco,setup_slack_ns,0.00477
txbuf_eco,synth_cells,86399
txbuf_eco,timed_endpoints,91121
txbuf_eco,wire_length_um,1.17499e+06
txbuf_north,bench_all_busy_rate_pct_latency160,118.51
txbuf_north,bench_all_busy_rate_pct_latency240,117.16
txbuf_north,bench_all_busy_rate_pct_latency270,105.67
txbuf_north,bench_all_busy_rate_pct_latency290,98.25
txbuf_north,bench_all_busy_rate_pct_latency320,89.36
txbuf_north,bench_all_busy_rate_pct_latency64,118.59
txbuf_north,bench_all_busy_share_pct_latency160,109.92
txbuf_north,bench_all_busy_share_pct_latency240,108.67
txbuf_north,bench_all_busy_share_pct_latency270,98.01
txbuf_north,bench_all_busy_share_pct_latency290,91.13
txbuf_north,bench_all_busy_share_pct_latency320,82.88
txbuf_north,bench_all_busy_share_pct_latency64,110
txbuf_north,bench_cycles,21824
txbuf_north,bench_grant_to_first_word_cycles,5
txbuf_north,bench_line_rate_pct,115.17
txbuf_north,bench_pace_default_rate_pct,99.9767
txbuf_north,bench_pace_gain100_rate_pct,99.9862
txbuf_north,bench_short_frame_start_gap,3
txbuf_north,bench_short_read_most_tags,47
txbuf_north,bench_single_class_rate_pct_latency24,115.03
txbuf_north,bench_single_class_rate_pct_latency32,115
txbuf_north,bench_single_class_rate_pct_latency40,115
txbuf_north,bench_single_class_rate_pct_latency48,114.91
txbuf_north,bench_single_class_rate_pct_latency52,115.03
txbuf_north,bench_single_class_rate_pct_latency56,113.62
txbuf_north,bench_single_class_rate_pct_latency64,103.5
txbuf_north,bench_single_class_rate_pct_latency80,86.08
txbuf_north,bench_single_class_share_pct_latency24,106.69
txbuf_north,bench_single_class_share_pct_latency32,106.67
txbuf_north,bench_single_class_share_pct_latency40,106.67
txbuf_north,bench_single_class_share_pct_latency48,106.59
txbuf_north,bench_single_class_share_pct_latency52,106.69
txbuf_north,bench_single_class_share_pct_latency56,105.39
txbuf_north,bench_single_class_share_pct_latency64,96
txbuf_north,bench_single_class_share_pct_latency80,79.84
txbuf_north,cell_area_um2,15108
txbuf_north,core_area_um2,54919.9
txbuf_north,die_area_um2,57103
txbuf_north,excepted_endpoints,905
txbuf_north,exceptions,17
txbuf_north,hold_slack_ns,0.006179
txbuf_north,max_delays_ns,7.48
txbuf_north,own_power_mw,39.6
txbuf_north,period_ns,1.06667
txbuf_north,power_mw,131.92
txbuf_north,setup_slack_ns,0.004776
txbuf_north,synth_cells,71451
txbuf_north,timed_endpoints,141929
txbuf_north,wire_length_um,1.24673e+06
