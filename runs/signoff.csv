name,figure,value
impairment_engine,bench_cycles,7008
impairment_engine,bench_port_gbps,140.8
impairment_engine,bench_release_latency_cycles,13
impairment_engine,cell_area_um2,3981.4
impairment_engine,core_area_um2,293999
impairment_engine,die_area_um2,298374
impairment_engine,die_aspect,1.5
impairment_engine,excepted_endpoints,28
impairment_engine,exceptions,8
impairment_engine,hold_slack_ns,0.008718
impairment_engine,max_delays_ns,10.909
impairment_engine,period_ns,0.909
impairment_engine,power_mw,319.262
impairment_engine,setup_slack_ns,0.028971
impairment_engine,synth_cells,14878
impairment_engine,timed_endpoints,32944
impairment_engine,wire_length_um,444761
impairment_engine_eco,bench_cycles,7008
impairment_engine_eco,bench_port_gbps,140.8
impairment_engine_eco,bench_release_latency_cycles,13
impairment_engine_eco,cell_area_um2,3981.4
impairment_engine_eco,core_area_um2,293999
impairment_engine_eco,die_area_um2,298374
impairment_engine_eco,die_aspect,1.5
impairment_engine_eco,excepted_endpoints,28
impairment_engine_eco,exceptions,8
impairment_engine_eco,hold_slack_ns,0.008718
impairment_engine_eco,max_delays_ns,10.909
impairment_engine_eco,period_ns,0.909
impairment_engine_eco,power_mw,319.309
impairment_engine_eco,setup_slack_ns,0.028971
impairment_engine_eco,synth_cells,14878
impairment_engine_eco,timed_endpoints,32944
impairment_engine_eco,wire_length_um,444761
impairment_slice,bench_cycles,7008
impairment_slice,bench_port_gbps,140.8
impairment_slice,bench_release_latency_cycles,13
impairment_slice,cell_area_um2,5544.09
impairment_slice,core_area_um2,35151.2
impairment_slice,die_area_um2,36143.8
impairment_slice,excepted_endpoints,0
impairment_slice,exceptions,2
impairment_slice,hold_slack_ns,0.00231
impairment_slice,period_ns,0.909
impairment_slice,power_mw,63.207
impairment_slice,setup_slack_ns,0.029099
impairment_slice,synth_cells,19872
impairment_slice,timed_endpoints,39236
impairment_slice,wire_length_um,539205
impairment_slice_eco,bench_cycles,7008
impairment_slice_eco,bench_port_gbps,140.8
impairment_slice_eco,bench_release_latency_cycles,13
impairment_slice_eco,cell_area_um2,5589.91
impairment_slice_eco,cells_moved_or_resized,0
impairment_slice_eco,core_area_um2,35151.2
impairment_slice_eco,die_area_um2,36143.8
impairment_slice_eco,excepted_endpoints,0
impairment_slice_eco,exceptions,2
impairment_slice_eco,hold_slack_ns,0.00231
impairment_slice_eco,period_ns,0.909
impairment_slice_eco,power_mw,63.2188
impairment_slice_eco,setup_slack_ns,0.029701
impairment_slice_eco,synth_cells,20554
impairment_slice_eco,timed_endpoints,39620
impairment_slice_eco,wire_length_um,543083
release_scheduler,bench_cycles,7008
release_scheduler,bench_port_gbps,140.8
release_scheduler,bench_release_latency_cycles,13
release_scheduler,cell_area_um2,3557.42
release_scheduler,core_area_um2,20403.4
release_scheduler,die_area_um2,24335.8
release_scheduler,excepted_endpoints,0
release_scheduler,exceptions,2
release_scheduler,hold_slack_ns,0.009801
release_scheduler,period_ns,0.909
release_scheduler,power_mw,57.8588
release_scheduler,setup_slack_ns,0.056479
release_scheduler,synth_cells,17325
release_scheduler,timed_endpoints,24616
release_scheduler,wire_length_um,214338
