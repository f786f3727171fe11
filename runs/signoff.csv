name,figure,value
dakara_sq,bench_dequeue_latency_cycles,7
dakara_sq,bench_egress_gbps,34.12
dakara_sq,bench_ingress_gbps,34.12
dakara_sq,bench_miss_egress_gbps,30
dakara_sq,bench_refill_gbps,17.02
dakara_sq,bench_spill_gbps,17.06
dakara_sq,bench_stream_egress_gbps,34.12
dakara_sq,cell_area_um2,17081.5
dakara_sq,core_area_um2,61219.7
dakara_sq,die_area_um2,63510.5
dakara_sq,excepted_endpoints,14508
dakara_sq,exceptions,15
dakara_sq,hold_slack_ns,0.006388
dakara_sq,max_delays_ns,0.938
dakara_sq,period_ns,0.938
dakara_sq,power_mw,125.93
dakara_sq,setup_slack_ns,0.058867
dakara_sq,synth_cells,91117
dakara_sq,timed_endpoints,216347
dakara_sq,wire_length_um,1.39879e+06
