name,figure,value
carthage_dil,bench_latency_cycles,26
carthage_dil,bench_msym_per_s,87.5
carthage_dil,cell_area_um2,851950
carthage_dil,core_area_um2,4.60064e+06
carthage_dil,die_area_um2,4.69574e+06
carthage_dil,excepted_endpoints,13454
carthage_dil,exceptions,8
carthage_dil,hold_slack_ns,0.034521
carthage_dil,max_delays_ns,19.4
carthage_dil,period_ns,11.428
carthage_dil,power_mw,43.7276
carthage_dil,setup_slack_ns,0.44068
carthage_dil,synth_cells,36360
carthage_dil,timed_endpoints,41477
carthage_dil,wire_length_um,3.20305e+06
carthage_dil_density,bench_latency_cycles,26
carthage_dil_density,bench_msym_per_s,87.5
carthage_dil_density,cell_area_um2,852059
carthage_dil_density,core_area_um2,4.60064e+06
carthage_dil_density,die_area_um2,4.69574e+06
carthage_dil_density,excepted_endpoints,13454
carthage_dil_density,exceptions,8
carthage_dil_density,hold_slack_ns,0.034521
carthage_dil_density,max_delays_ns,19.4
carthage_dil_density,period_ns,11.428
carthage_dil_density,power_mw,43.7707
carthage_dil_density,setup_slack_ns,0.440613
carthage_dil_density,synth_cells,36449
carthage_dil_density,timed_endpoints,41477
carthage_dil_density,wire_length_um,3.20398e+06
carthage_dil_eco,bench_latency_cycles,26
carthage_dil_eco,bench_msym_per_s,87.5
carthage_dil_eco,cell_area_um2,852059
carthage_dil_eco,core_area_um2,4.60064e+06
carthage_dil_eco,die_area_um2,4.69574e+06
carthage_dil_eco,excepted_endpoints,13454
carthage_dil_eco,exceptions,8
carthage_dil_eco,hold_slack_ns,0.034521
carthage_dil_eco,max_delays_ns,19.4
carthage_dil_eco,period_ns,11.428
carthage_dil_eco,power_mw,43.738
carthage_dil_eco,setup_slack_ns,0.440613
carthage_dil_eco,synth_cells,36449
carthage_dil_eco,timed_endpoints,41477
carthage_dil_eco,wire_length_um,3.20398e+06
carthage_dil_fill,bench_latency_cycles,26
carthage_dil_fill,bench_msym_per_s,87.5
carthage_dil_fill,cell_area_um2,852059
carthage_dil_fill,core_area_um2,4.60064e+06
carthage_dil_fill,die_area_um2,4.69574e+06
carthage_dil_fill,excepted_endpoints,13454
carthage_dil_fill,exceptions,8
carthage_dil_fill,hold_slack_ns,0.034521
carthage_dil_fill,max_delays_ns,19.4
carthage_dil_fill,period_ns,11.428
carthage_dil_fill,power_mw,43.7707
carthage_dil_fill,setup_slack_ns,0.440613
carthage_dil_fill,synth_cells,36449
carthage_dil_fill,timed_endpoints,41477
carthage_dil_fill,wire_length_um,3.20398e+06
carthage_dil_gap,bench_latency_cycles,26
carthage_dil_gap,bench_msym_per_s,87.5
carthage_dil_gap,cell_area_um2,858316
carthage_dil_gap,core_area_um2,4.60064e+06
carthage_dil_gap,die_area_um2,4.69574e+06
carthage_dil_gap,excepted_endpoints,13458
carthage_dil_gap,exceptions,8
carthage_dil_gap,hold_slack_ns,0.034708
carthage_dil_gap,max_delays_ns,19.4
carthage_dil_gap,period_ns,11.428
carthage_dil_gap,power_mw,43.7837
carthage_dil_gap,setup_slack_ns,0.440435
carthage_dil_gap,synth_cells,36496
carthage_dil_gap,timed_endpoints,41488
carthage_dil_gap,wire_length_um,3.20983e+06
carthage_dil_gap_density,bench_latency_cycles,26
carthage_dil_gap_density,bench_msym_per_s,87.5
carthage_dil_gap_density,cell_area_um2,858316
carthage_dil_gap_density,core_area_um2,4.60064e+06
carthage_dil_gap_density,die_area_um2,4.69574e+06
carthage_dil_gap_density,excepted_endpoints,13458
carthage_dil_gap_density,exceptions,8
carthage_dil_gap_density,hold_slack_ns,0.034708
carthage_dil_gap_density,max_delays_ns,19.4
carthage_dil_gap_density,period_ns,11.428
carthage_dil_gap_density,power_mw,43.7837
carthage_dil_gap_density,setup_slack_ns,0.440435
carthage_dil_gap_density,synth_cells,36496
carthage_dil_gap_density,timed_endpoints,41488
carthage_dil_gap_density,wire_length_um,3.20983e+06
carthage_dil_labels,bench_latency_cycles,26
carthage_dil_labels,bench_msym_per_s,87.5
carthage_dil_labels,cell_area_um2,855455
carthage_dil_labels,core_area_um2,4.60064e+06
carthage_dil_labels,die_area_um2,4.69574e+06
carthage_dil_labels,excepted_endpoints,13446
carthage_dil_labels,exceptions,8
carthage_dil_labels,hold_slack_ns,0.027691
carthage_dil_labels,max_delays_ns,19.4
carthage_dil_labels,period_ns,11.428
carthage_dil_labels,power_mw,43.819
carthage_dil_labels,setup_slack_ns,0.714305
carthage_dil_labels,synth_cells,36387
carthage_dil_labels,timed_endpoints,41436
carthage_dil_labels,wire_length_um,3.18238e+06
carthage_dil_labels_density,bench_latency_cycles,26
carthage_dil_labels_density,bench_msym_per_s,87.5
carthage_dil_labels_density,cell_area_um2,855455
carthage_dil_labels_density,core_area_um2,4.60064e+06
carthage_dil_labels_density,die_area_um2,4.69574e+06
carthage_dil_labels_density,excepted_endpoints,13446
carthage_dil_labels_density,exceptions,8
carthage_dil_labels_density,hold_slack_ns,0.027691
carthage_dil_labels_density,max_delays_ns,19.4
carthage_dil_labels_density,period_ns,11.428
carthage_dil_labels_density,power_mw,43.819
carthage_dil_labels_density,setup_slack_ns,0.714305
carthage_dil_labels_density,synth_cells,36387
carthage_dil_labels_density,timed_endpoints,41436
carthage_dil_labels_density,wire_length_um,3.18238e+06
carthage_dil_power,bench_latency_cycles,26
carthage_dil_power,bench_msym_per_s,87.5
carthage_dil_power,cell_area_um2,828147
carthage_dil_power,core_area_um2,4.60064e+06
carthage_dil_power,die_area_um2,4.69574e+06
carthage_dil_power,excepted_endpoints,13462
carthage_dil_power,exceptions,8
carthage_dil_power,hold_slack_ns,0.032021
carthage_dil_power,max_delays_ns,19.4
carthage_dil_power,period_ns,11.428
carthage_dil_power,power_mw,37.3669
carthage_dil_power,setup_slack_ns,0.804165
carthage_dil_power,synth_cells,36496
carthage_dil_power,timed_endpoints,41498
carthage_dil_power,wire_length_um,3.19814e+06
carthage_dil_spare,bench_latency_cycles,26
carthage_dil_spare,bench_msym_per_s,87.5
carthage_dil_spare,cell_area_um2,858316
carthage_dil_spare,core_area_um2,4.60064e+06
carthage_dil_spare,die_area_um2,4.69574e+06
carthage_dil_spare,excepted_endpoints,13454
carthage_dil_spare,exceptions,8
carthage_dil_spare,hold_slack_ns,0.034708
carthage_dil_spare,max_delays_ns,19.4
carthage_dil_spare,period_ns,11.428
carthage_dil_spare,power_mw,43.7732
carthage_dil_spare,setup_slack_ns,0.440435
carthage_dil_spare,synth_cells,36449
carthage_dil_spare,timed_endpoints,41477
carthage_dil_spare,wire_length_um,3.20835e+06
carthage_dil_spare_density,bench_latency_cycles,26
carthage_dil_spare_density,bench_msym_per_s,87.5
carthage_dil_spare_density,cell_area_um2,858316
carthage_dil_spare_density,core_area_um2,4.60064e+06
carthage_dil_spare_density,die_area_um2,4.69574e+06
carthage_dil_spare_density,excepted_endpoints,13454
carthage_dil_spare_density,exceptions,8
carthage_dil_spare_density,hold_slack_ns,0.034708
carthage_dil_spare_density,max_delays_ns,19.4
carthage_dil_spare_density,period_ns,11.428
carthage_dil_spare_density,power_mw,43.7732
carthage_dil_spare_density,setup_slack_ns,0.440435
carthage_dil_spare_density,synth_cells,36449
carthage_dil_spare_density,timed_endpoints,41477
carthage_dil_spare_density,wire_length_um,3.20835e+06
