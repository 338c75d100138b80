name,figure,value
smc_engine,bench_backpressure_flit_rate,1
smc_engine,bench_burst_window_end_ns,29302.5
smc_engine,bench_burst_window_start_ns,20302.5
smc_engine,bench_engine_event_rate,4
smc_engine,bench_engine_flit_rate,1
smc_engine,bench_expand_event_rate,4
smc_engine,bench_latency_cycles,8
smc_engine,cell_area_um2,286753
smc_engine,core_area_um2,1.01554e+06
smc_engine,die_area_um2,1.02603e+06
smc_engine,excepted_endpoints,0
smc_engine,exceptions,4
smc_engine,hold_slack_ns,0.084784
smc_engine,period_ns,7.5
smc_engine,power_mw,29.6558
smc_engine,setup_slack_ns,0.713646
smc_engine,synth_cells,10000
smc_engine,timed_endpoints,17395
smc_engine,wire_length_um,1.02839e+06
tororo_smc,bench_cycles,5595
tororo_smc,bench_event_rate,4
tororo_smc,bench_flit_rate,1
tororo_smc,bench_link_rate,0.5
tororo_smc,bench_window_end_ns,41652.2
tororo_smc,bench_window_start_ns,26652.2
tororo_smc,cell_area_um2,273201
tororo_smc,core_area_um2,5.02474e+06
tororo_smc,die_area_um2,5.5752e+06
tororo_smc,excepted_endpoints,24
tororo_smc,exceptions,7
tororo_smc,hold_slack_ns,0.063827
tororo_smc,max_delays_ns,7.5
tororo_smc,period_ns,7.5
tororo_smc,power_mw,129.13
tororo_smc,setup_slack_ns,0.656374
tororo_smc,synth_cells,8894
tororo_smc,timed_endpoints,18001
tororo_smc,wire_length_um,1.77987e+06
tororo_smc_credit_error,bench_cycles,5604
tororo_smc_credit_error,bench_event_rate,4
tororo_smc_credit_error,bench_flit_rate,1
tororo_smc_credit_error,bench_link_rate,0.5
tororo_smc_credit_error,bench_window_end_ns,41652.2
tororo_smc_credit_error,bench_window_start_ns,26652.2
tororo_smc_credit_error,cell_area_um2,273201
tororo_smc_credit_error,core_area_um2,5.02474e+06
tororo_smc_credit_error,die_area_um2,5.5752e+06
tororo_smc_credit_error,excepted_endpoints,20
tororo_smc_credit_error,exceptions,7
tororo_smc_credit_error,hold_slack_ns,0.060972
tororo_smc_credit_error,max_delays_ns,7.5
tororo_smc_credit_error,period_ns,7.5
tororo_smc_credit_error,power_mw,129.136
tororo_smc_credit_error,setup_slack_ns,0.622342
tororo_smc_credit_error,synth_cells,8931
tororo_smc_credit_error,timed_endpoints,18020
tororo_smc_credit_error,wire_length_um,1.79314e+06
tororo_smc_step_count,bench_cycles,5595
tororo_smc_step_count,bench_event_rate,4
tororo_smc_step_count,bench_flit_rate,1
tororo_smc_step_count,bench_link_rate,0.5
tororo_smc_step_count,bench_window_end_ns,41652.2
tororo_smc_step_count,bench_window_start_ns,26652.2
tororo_smc_step_count,cell_area_um2,252267
tororo_smc_step_count,core_area_um2,5.02474e+06
tororo_smc_step_count,die_area_um2,5.5752e+06
tororo_smc_step_count,excepted_endpoints,24
tororo_smc_step_count,exceptions,7
tororo_smc_step_count,hold_slack_ns,0.101536
tororo_smc_step_count,max_delays_ns,7.5
tororo_smc_step_count,period_ns,7.5
tororo_smc_step_count,power_mw,123.318
tororo_smc_step_count,setup_slack_ns,0.617012
tororo_smc_step_count,synth_cells,8894
tororo_smc_step_count,timed_endpoints,17755
tororo_smc_step_count,wire_length_um,1.7727e+06
