name,figure,value
signal_array,bench_cycles,11276
signal_array,bench_cycles_per_vector,3
signal_array,bench_latency_cycles,16
signal_array,cell_area_um2,2047.85
signal_array,core_area_um2,118181
signal_array,die_area_um2,119671
signal_array,excepted_endpoints,0
signal_array,exceptions,1
signal_array,hold_slack_ns,0.007706
signal_array,period_ns,0.943
signal_array,power_mw,57.2834
signal_array,setup_slack_ns,0.008603
signal_array,synth_cells,7818
signal_array,throughput_mvectors_per_s,353.482
signal_array,timed_endpoints,14014
signal_array,wire_length_um,430534
signal_array_eco1,bench_cycles,11276
signal_array_eco1,bench_cycles_per_vector,3
signal_array_eco1,bench_latency_cycles,16
signal_array_eco1,cell_area_um2,2288.52
signal_array_eco1,core_area_um2,118181
signal_array_eco1,die_area_um2,119671
signal_array_eco1,excepted_endpoints,0
signal_array_eco1,exceptions,1
signal_array_eco1,hold_slack_ns,5e-06
signal_array_eco1,period_ns,0.943
signal_array_eco1,power_mw,74.964
signal_array_eco1,setup_slack_ns,0.004986
signal_array_eco1,synth_cells,8103
signal_array_eco1,throughput_mvectors_per_s,353.482
signal_array_eco1,timed_endpoints,14014
signal_array_eco1,wire_length_um,444123
signal_tile,bench_cycles,11276
signal_tile,bench_cycles_per_vector,3
signal_tile,bench_latency_cycles,16
signal_tile,cell_area_um2,3269.14
signal_tile,core_area_um2,5275.12
signal_tile,die_area_um2,5593.54
signal_tile,excepted_endpoints,0
signal_tile,exceptions,1
signal_tile,hold_slack_ns,0.011982
signal_tile,period_ns,0.943
signal_tile,power_mw,3.3386
signal_tile,setup_slack_ns,0.005704
signal_tile,synth_cells,22475
signal_tile,timed_endpoints,12301
signal_tile,wire_length_um,97415.8
