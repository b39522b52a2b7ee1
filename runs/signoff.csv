name,figure,value
riu_slice,bench_fence_latency,3
riu_slice,bench_flit_rate,1
riu_slice,bench_log_latency,6
riu_slice,bench_log_latency_contended,7
riu_slice,bench_log_rate,1
riu_slice,cell_area_um2,2526.25
riu_slice,core_area_um2,12015.4
riu_slice,die_area_um2,12998.7
riu_slice,excepted_endpoints,0
riu_slice,exceptions,2
riu_slice,hold_slack_ns,0.012101
riu_slice,period_ns,1.25
riu_slice,power_mw,26.2259
riu_slice,setup_slack_ns,0.067097
riu_slice,synth_cells,11255
riu_slice,timed_endpoints,17320
riu_slice,wire_length_um,94184.1
