name,figure,value
hqs_slice,bench_burst_cycles_per_decision,2
hqs_slice,bench_request_latency_cycles,12
hqs_slice,bench_slice_cycles_per_decision,2
hqs_slice,cell_area_um2,12494.1
hqs_slice,core_area_um2,33917.7
hqs_slice,die_area_um2,34719.1
hqs_slice,excepted_endpoints,0
hqs_slice,exceptions,2
hqs_slice,hold_slack_ns,0.003565
hqs_slice,period_ns,0.87
hqs_slice,power_mw,130.603
hqs_slice,setup_slack_ns,0.023223
hqs_slice,synth_cells,70603
hqs_slice,timed_endpoints,59524
hqs_slice,wire_length_um,703141
hqs_top,bench_burst_cycles_per_decision,2
hqs_top,bench_request_latency_cycles,12
hqs_top,bench_slice_cycles_per_decision,2
hqs_top,cell_area_um2,5840.92
hqs_top,core_area_um2,26814.2
hqs_top,die_area_um2,252808
hqs_top,excepted_endpoints,56
hqs_top,exceptions,4
hqs_top,hold_slack_ns,0.009017
hqs_top,period_ns,0.87
hqs_top,power_mw,794.273
hqs_top,setup_slack_ns,0.013264
hqs_top,synth_cells,23514
hqs_top,timed_endpoints,28876
hqs_top,wire_length_um,638666
