name,figure,value
dakara_sq,bench_dequeue_latency_cycles,7
dakara_sq,bench_egress_gbps,30.52
dakara_sq,bench_ingress_gbps,32.99
dakara_sq,bench_miss_egress_gbps,32.68
dakara_sq,bench_refill_gbps,13.65
dakara_sq,bench_spill_gbps,15.72
dakara_sq,bench_stream_egress_gbps,34.12
dakara_sq,bench_stream_ingress_gbps,34.12
dakara_sq,cell_area_um2,17408.5
dakara_sq,core_area_um2,61219.7
dakara_sq,die_area_um2,63510.5
dakara_sq,excepted_endpoints,14704
dakara_sq,exceptions,14
dakara_sq,hold_slack_ns,0.007061
dakara_sq,max_delays_ns,0.938
dakara_sq,period_ns,0.938
dakara_sq,power_mw,127.365
dakara_sq,setup_slack_ns,0.071209
dakara_sq,synth_cells,91022
dakara_sq,timed_endpoints,243433
dakara_sq,wire_length_um,1.52064e+06
