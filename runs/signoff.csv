name,figure,value
hqs_slice,bench_burst_cycles_per_decision,2
hqs_slice,bench_inflight_lost_slots,0
hqs_slice,bench_listed_lost_slots,3
hqs_slice,bench_request_latency_cycles,12
hqs_slice,bench_slice_cycles_per_decision,2
hqs_slice,bench_slow_refill_committed_loss,0
hqs_slice,bench_slow_refill_peak_loss,-1
hqs_slice,bench_slow_refill_peak_shortfall,0
hqs_slice,cell_area_um2,13578
hqs_slice,core_area_um2,41891.3
hqs_slice,die_area_um2,42781.1
hqs_slice,excepted_endpoints,0
hqs_slice,exceptions,1
hqs_slice,hold_slack_ns,0.006386
hqs_slice,period_ns,0.87
hqs_slice,power_mw,138.502
hqs_slice,setup_slack_ns,0.027149
hqs_slice,synth_cells,77694
hqs_slice,timed_endpoints,78944
hqs_slice,wire_length_um,777538
hqs_slice-eco1,bench_burst_cycles_per_decision,2
hqs_slice-eco1,bench_inflight_lost_slots,0
hqs_slice-eco1,bench_request_latency_cycles,12
hqs_slice-eco1,bench_slice_cycles_per_decision,2
hqs_slice-eco1,cell_area_um2,12504.8
hqs_slice-eco1,core_area_um2,41891.3
hqs_slice-eco1,die_area_um2,42781.1
hqs_slice-eco1,excepted_endpoints,0
hqs_slice-eco1,exceptions,2
hqs_slice-eco1,hold_slack_ns,0.004936
hqs_slice-eco1,period_ns,0.87
hqs_slice-eco1,power_mw,136.721
hqs_slice-eco1,setup_slack_ns,0.019051
hqs_slice-eco1,synth_cells,69648
hqs_slice-eco1,timed_endpoints,59524
hqs_slice-eco1,wire_length_um,731368
hqs_top,bench_burst_cycles_per_decision,2
hqs_top,bench_inflight_lost_slots,0
hqs_top,bench_listed_lost_slots,3
hqs_top,bench_request_latency_cycles,12
hqs_top,bench_slice_cycles_per_decision,2
hqs_top,bench_slow_refill_committed_loss,0
hqs_top,bench_slow_refill_peak_loss,-1
hqs_top,bench_slow_refill_peak_shortfall,0
hqs_top,cell_area_um2,5875.39
hqs_top,core_area_um2,29535.1
hqs_top,die_area_um2,305807
hqs_top,excepted_endpoints,56
hqs_top,exceptions,3
hqs_top,hold_slack_ns,0.001703
hqs_top,period_ns,0.87
hqs_top,power_mw,841.125
hqs_top,setup_slack_ns,0.018839
hqs_top,synth_cells,24655
hqs_top,timed_endpoints,35876
hqs_top,wire_length_um,726090
hqs_top-eco1,bench_burst_cycles_per_decision,2
hqs_top-eco1,bench_inflight_lost_slots,0
hqs_top-eco1,bench_request_latency_cycles,12
hqs_top-eco1,bench_slice_cycles_per_decision,2
hqs_top-eco1,cell_area_um2,5822.39
hqs_top-eco1,core_area_um2,29535.1
hqs_top-eco1,die_area_um2,305807
hqs_top-eco1,excepted_endpoints,56
hqs_top-eco1,exceptions,4
hqs_top-eco1,hold_slack_ns,0.008055
hqs_top-eco1,period_ns,0.87
hqs_top-eco1,power_mw,829.738
hqs_top-eco1,setup_slack_ns,0.009383
hqs_top-eco1,synth_cells,23556
hqs_top-eco1,timed_endpoints,28876
hqs_top-eco1,wire_length_um,690024
