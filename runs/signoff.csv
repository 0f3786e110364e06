name,figure,value
hemera,bench_echo_latency_cycles,4220
hemera,bench_pulse_cycles,4120
hemera,cell_area_um2,373676
hemera,core_area_um2,7.1674e+06
hemera,die_area_um2,7.58675e+06
hemera,excepted_endpoints,1442
hemera,exceptions,10
hemera,hold_slack_ns,0.072439
hemera,max_delays_ns,10
hemera,period_ns,10
hemera,power_mw,78.5394
hemera,setup_slack_ns,0.474316
hemera,synth_cells,17919
hemera,timed_endpoints,12339
hemera,wire_length_um,1.6765e+06
hemera_2,bench_echo_latency_cycles,4220
hemera_2,bench_pulse_cycles,4120
hemera_2,cell_area_um2,393886
hemera_2,core_area_um2,7.1674e+06
hemera_2,die_area_um2,7.58675e+06
hemera_2,excepted_endpoints,1384
hemera_2,exceptions,10
hemera_2,hold_slack_ns,0.059239
hemera_2,max_delays_ns,10
hemera_2,period_ns,10
hemera_2,power_mw,72.0066
hemera_2,setup_slack_ns,0.235558
hemera_2,synth_cells,17990
hemera_2,timed_endpoints,12420
hemera_2,wire_length_um,1.73791e+06
hemera_2_1,bench_echo_latency_cycles,4220
hemera_2_1,bench_pulse_cycles,4120
hemera_2_1,cell_area_um2,393886
hemera_2_1,core_area_um2,7.1674e+06
hemera_2_1,die_area_um2,7.58675e+06
hemera_2_1,excepted_endpoints,1384
hemera_2_1,exceptions,10
hemera_2_1,hold_slack_ns,0.059206
hemera_2_1,max_delays_ns,10
hemera_2_1,period_ns,10
hemera_2_1,power_mw,72.0136
hemera_2_1,setup_slack_ns,0.235417
hemera_2_1,synth_cells,18002
hemera_2_1,timed_endpoints,12420
hemera_2_1,wire_length_um,1.73944e+06
hemera_2_2,bench_echo_latency_cycles,4220
hemera_2_2,bench_pulse_cycles,4120
hemera_2_2,cell_area_um2,393122
hemera_2_2,core_area_um2,7.1674e+06
hemera_2_2,die_area_um2,7.58675e+06
hemera_2_2,excepted_endpoints,1296
hemera_2_2,exceptions,10
hemera_2_2,hold_slack_ns,0.059032
hemera_2_2,max_delays_ns,10
hemera_2_2,period_ns,10
hemera_2_2,power_mw,71.1286
hemera_2_2,setup_slack_ns,0.292132
hemera_2_2,synth_cells,17939
hemera_2_2,timed_endpoints,12347
hemera_2_2,wire_length_um,1.76434e+06
hemera_metal,bench_echo_latency_cycles,4220
hemera_metal,bench_pulse_cycles,4120
hemera_metal,cell_area_um2,373917
hemera_metal,core_area_um2,7.1674e+06
hemera_metal,die_area_um2,7.58675e+06
hemera_metal,excepted_endpoints,1442
hemera_metal,exceptions,10
hemera_metal,hold_slack_ns,0.072439
hemera_metal,max_delays_ns,10
hemera_metal,period_ns,10
hemera_metal,power_mw,78.5417
hemera_metal,setup_slack_ns,0.474293
hemera_metal,synth_cells,18024
hemera_metal,timed_endpoints,12339
hemera_metal,wire_length_um,1.67871e+06
hemera_revision,bench_echo_latency_cycles,4220
hemera_revision,bench_pulse_cycles,4120
hemera_revision,cell_area_um2,373917
hemera_revision,core_area_um2,7.1674e+06
hemera_revision,die_area_um2,7.58675e+06
hemera_revision,excepted_endpoints,1442
hemera_revision,exceptions,10
hemera_revision,hold_slack_ns,0.072439
hemera_revision,max_delays_ns,10
hemera_revision,period_ns,10
hemera_revision,power_mw,78.5416
hemera_revision,setup_slack_ns,0.474293
hemera_revision,synth_cells,17980
hemera_revision,timed_endpoints,12339
hemera_revision,wire_length_um,1.67868e+06
hemera_slice,bench_echo_latency_cycles,4220
hemera_slice,bench_pulse_cycles,4120
hemera_slice,cell_area_um2,366830
hemera_slice,core_area_um2,1.10928e+06
hemera_slice,die_area_um2,1.1302e+06
hemera_slice,excepted_endpoints,750
hemera_slice,exceptions,10
hemera_slice,hold_slack_ns,0.034839
hemera_slice,max_delays_ns,10
hemera_slice,period_ns,10
hemera_slice,power_mw,13.937
hemera_slice,setup_slack_ns,0.463211
hemera_slice,synth_cells,29728
hemera_slice,timed_endpoints,8146
hemera_slice,wire_length_um,1.27936e+06
hemera_slice_2,bench_echo_latency_cycles,4220
hemera_slice_2,bench_pulse_cycles,4120
hemera_slice_2,cell_area_um2,379836
hemera_slice_2,core_area_um2,1.10928e+06
hemera_slice_2,die_area_um2,1.1302e+06
hemera_slice_2,excepted_endpoints,758
hemera_slice_2,exceptions,10
hemera_slice_2,hold_slack_ns,0.068208
hemera_slice_2,max_delays_ns,10
hemera_slice_2,period_ns,10
hemera_slice_2,power_mw,12.3904
hemera_slice_2,setup_slack_ns,0.481074
hemera_slice_2,synth_cells,29854
hemera_slice_2,timed_endpoints,8228
hemera_slice_2,wire_length_um,1.35973e+06
hemera_slice_2_1,bench_echo_latency_cycles,4220
hemera_slice_2_1,bench_pulse_cycles,4120
hemera_slice_2_1,cell_area_um2,379836
hemera_slice_2_1,core_area_um2,1.10928e+06
hemera_slice_2_1,die_area_um2,1.1302e+06
hemera_slice_2_1,excepted_endpoints,758
hemera_slice_2_1,exceptions,10
hemera_slice_2_1,hold_slack_ns,0.068208
hemera_slice_2_1,max_delays_ns,10
hemera_slice_2_1,period_ns,10
hemera_slice_2_1,power_mw,12.3919
hemera_slice_2_1,setup_slack_ns,0.481009
hemera_slice_2_1,synth_cells,29782
hemera_slice_2_1,timed_endpoints,8228
hemera_slice_2_1,wire_length_um,1.36135e+06
hemera_slice_2_2,bench_echo_latency_cycles,4220
hemera_slice_2_2,bench_pulse_cycles,4120
hemera_slice_2_2,cell_area_um2,381516
hemera_slice_2_2,core_area_um2,1.10928e+06
hemera_slice_2_2,die_area_um2,1.1302e+06
hemera_slice_2_2,excepted_endpoints,614
hemera_slice_2_2,exceptions,10
hemera_slice_2_2,hold_slack_ns,0.059669
hemera_slice_2_2,max_delays_ns,10
hemera_slice_2_2,period_ns,10
hemera_slice_2_2,power_mw,12.1683
hemera_slice_2_2,setup_slack_ns,0.530481
hemera_slice_2_2,synth_cells,29906
hemera_slice_2_2,timed_endpoints,8084
hemera_slice_2_2,wire_length_um,1.3414e+06
