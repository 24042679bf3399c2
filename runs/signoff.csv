name,figure,value
impairment_slice,bench_cycles,6677
impairment_slice,bench_port_gbps,140.8
impairment_slice,bench_release_latency_cycles,13
impairment_slice,cell_area_um2,5463.99
impairment_slice,core_area_um2,35151.2
impairment_slice,die_area_um2,36143.8
impairment_slice,excepted_endpoints,0
impairment_slice,exceptions,2
impairment_slice,hold_slack_ns,0.007911
impairment_slice,period_ns,0.909
impairment_slice,power_mw,62.9806
impairment_slice,setup_slack_ns,0.011033
impairment_slice,synth_cells,19711
impairment_slice,timed_endpoints,38120
impairment_slice,wire_length_um,527305
