name,figure,value
creek,bench_clock_share_be_pct,40.79
creek,bench_clock_share_cap_pct,41.27
creek,bench_clock_share_fe_a_pct,40.68
creek,bench_clock_share_fe_b_pct,40.68
creek,bench_cycles,5601
creek,bench_idle_end_ns,99567
creek,bench_idle_start_ns,74037
creek,bench_load_end_ns,73424.3
creek,bench_load_start_ns,25759.8
creek,bench_position_latency_cycles,21
creek,bench_position_rate_pct,100
creek,cell_area_um2,528598
creek,core_area_um2,2.54403e+06
creek,die_area_um2,2.61564e+06
creek,excepted_endpoints,3460
creek,exceptions,16
creek,hold_slack_ns,0.044651
creek,max_delays_ns,8.51
creek,period_ns,8.51
creek,power_mw,36.206
creek,setup_slack_ns,0.118792
creek,synth_cells,33433
creek,timed_endpoints,13636
creek,wire_length_um,2.28579e+06
creek_eco,bench_clock_share_be_pct,40.79
creek_eco,bench_clock_share_cap_pct,41.27
creek_eco,bench_clock_share_fe_a_pct,40.68
creek_eco,bench_clock_share_fe_b_pct,40.68
creek_eco,bench_cycles,5601
creek_eco,bench_idle_end_ns,99567
creek_eco,bench_idle_start_ns,74037
creek_eco,bench_load_end_ns,73424.3
creek_eco,bench_load_start_ns,25759.8
creek_eco,bench_position_latency_cycles,21
creek_eco,bench_position_rate_pct,100
creek_eco,cell_area_um2,528598
creek_eco,core_area_um2,2.54403e+06
creek_eco,die_area_um2,2.61564e+06
creek_eco,excepted_endpoints,3460
creek_eco,exceptions,16
creek_eco,hold_slack_ns,0.044469
creek_eco,max_delays_ns,8.51
creek_eco,period_ns,8.51
creek_eco,power_mw,36.2071
creek_eco,setup_slack_ns,0.118922
creek_eco,synth_cells,33438
creek_eco,timed_endpoints,13636
creek_eco,wire_length_um,2.28678e+06
