name,figure,value
smc_engine,bench_backpressure_flit_rate,1
smc_engine,bench_engine_event_rate,4
smc_engine,bench_engine_flit_rate,1
smc_engine,bench_expand_event_rate,4
smc_engine,bench_latency_cycles,8
smc_engine,cell_area_um2,269727
smc_engine,core_area_um2,1.01554e+06
smc_engine,die_area_um2,1.02603e+06
smc_engine,excepted_endpoints,0
smc_engine,exceptions,4
smc_engine,hold_slack_ns,0.037695
smc_engine,period_ns,7.5
smc_engine,power_mw,19.3265
smc_engine,setup_slack_ns,0.62819
smc_engine,synth_cells,10040
smc_engine,timed_endpoints,17395
smc_engine,wire_length_um,991849
