name,figure,value
riu_slice,bench_fence_latency,3
riu_slice,bench_flit_rate,1
riu_slice,bench_log_latency,6
riu_slice,bench_log_latency_contended,7
riu_slice,bench_log_rate,1
riu_slice,cell_area_um2,2580.05
riu_slice,core_area_um2,12015.4
riu_slice,die_area_um2,12998.7
riu_slice,excepted_endpoints,0
riu_slice,exceptions,2
riu_slice,hold_slack_ns,0.012622
riu_slice,period_ns,1.25
riu_slice,power_mw,13.7443
riu_slice,setup_slack_ns,0.061067
riu_slice,synth_cells,11614
riu_slice,timed_endpoints,17332
riu_slice,wire_length_um,95796.6
riu_top,bench_fence_latency,3
riu_top,bench_flit_rate,1
riu_top,bench_log_latency,6
riu_top,bench_log_latency_contended,7
riu_top,bench_log_rate,1
riu_top,cell_area_um2,4337.43
riu_top,core_area_um2,40579.5
riu_top,die_area_um2,79638.1
riu_top,excepted_endpoints,8
riu_top,exceptions,4
riu_top,hold_slack_ns,0.021481
riu_top,max_delays_ns,0.625
riu_top,period_ns,1.25
riu_top,power_mw,57.6711
riu_top,setup_slack_ns,0.110958
riu_top,synth_cells,14897
riu_top,timed_endpoints,31228
riu_top,wire_length_um,511365
