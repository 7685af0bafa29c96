name,figure,value
colne_hte,bench_bist_cycles,2949
colne_hte,bench_insert_interval_alternating_cycles,2.21
colne_hte,bench_insert_interval_cycles,2.56
colne_hte,bench_insert_interval_hot_cycles,2.23
colne_hte,bench_lookup_latency_cycles,6
colne_hte,cell_area_um2,12155.3
colne_hte,core_area_um2,56819.8
colne_hte,core_aspect_ratio,1.40054
colne_hte,die_area_um2,57868.8
colne_hte,excepted_endpoints,9156
colne_hte,exceptions,22
colne_hte,hold_slack_ns,0.008942
colne_hte,max_delays_ns,0.8333
colne_hte,period_ns,0.8333
colne_hte,power_mw,182.795
colne_hte,setup_slack_ns,0.021903
colne_hte,synth_cells,62006
colne_hte,timed_endpoints,132890
colne_hte,wire_length_um,950757
colne_hte_1333,bench_bist_cycles,2949
colne_hte_1333,bench_insert_interval_alternating_cycles,2.23
colne_hte_1333,bench_insert_interval_cycles,2.57
colne_hte_1333,bench_insert_interval_hot_cycles,2.19
colne_hte_1333,bench_lookup_latency_cycles,6
colne_hte_1333,cell_area_um2,12596.2
colne_hte_1333,core_area_um2,56819.8
colne_hte_1333,core_aspect_ratio,1.40054
colne_hte_1333,die_area_um2,57868.8
colne_hte_1333,excepted_endpoints,9840
colne_hte_1333,exceptions,22
colne_hte_1333,hold_slack_ns,0.008395
colne_hte_1333,max_delays_ns,0.75
colne_hte_1333,period_ns,0.75
colne_hte_1333,power_mw,146.798
colne_hte_1333,setup_slack_ns,0.027732
colne_hte_1333,synth_cells,60943
colne_hte_1333,timed_endpoints,134538
colne_hte_1333,wire_length_um,966231
colne_hte_1333_eco,bench_bist_cycles,2949
colne_hte_1333_eco,bench_insert_interval_alternating_cycles,2.23
colne_hte_1333_eco,bench_insert_interval_cycles,2.57
colne_hte_1333_eco,bench_insert_interval_hot_cycles,2.19
colne_hte_1333_eco,bench_lookup_latency_cycles,6
colne_hte_1333_eco,cell_area_um2,12459.4
colne_hte_1333_eco,core_area_um2,56819.8
colne_hte_1333_eco,core_aspect_ratio,1.40054
colne_hte_1333_eco,die_area_um2,57868.8
colne_hte_1333_eco,excepted_endpoints,9684
colne_hte_1333_eco,exceptions,22
colne_hte_1333_eco,hold_slack_ns,0.008257
colne_hte_1333_eco,max_delays_ns,0.75
colne_hte_1333_eco,period_ns,0.75
colne_hte_1333_eco,power_mw,203.607
colne_hte_1333_eco,setup_slack_ns,0.032562
colne_hte_1333_eco,synth_cells,60468
colne_hte_1333_eco,timed_endpoints,134120
colne_hte_1333_eco,wire_length_um,909379
colne_hte_eco,bench_bist_cycles,2949
colne_hte_eco,bench_insert_interval_alternating_cycles,2.21
colne_hte_eco,bench_insert_interval_cycles,2.56
colne_hte_eco,bench_insert_interval_hot_cycles,2.23
colne_hte_eco,bench_lookup_latency_cycles,6
colne_hte_eco,cell_area_um2,12155.3
colne_hte_eco,core_area_um2,56819.8
colne_hte_eco,core_aspect_ratio,1.40054
colne_hte_eco,die_area_um2,57868.8
colne_hte_eco,excepted_endpoints,9160
colne_hte_eco,exceptions,22
colne_hte_eco,hold_slack_ns,0.008942
colne_hte_eco,max_delays_ns,0.8333
colne_hte_eco,period_ns,0.8333
colne_hte_eco,power_mw,182.804
colne_hte_eco,setup_slack_ns,0.020617
colne_hte_eco,synth_cells,59676
colne_hte_eco,timed_endpoints,132904
colne_hte_eco,wire_length_um,951806
