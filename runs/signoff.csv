name,figure,value
fayette_lin,bench_cycles,7252
fayette_lin,bench_idle_from_ns,426.123
fayette_lin,bench_idle_to_ns,4660.91
fayette_lin,bench_latency_cycles,17
fayette_lin,bench_pixels_per_cycle,8
fayette_lin,bench_steady_from_ns,819.363
fayette_lin,bench_steady_to_ns,4810.75
fayette_lin,cell_area_um2,9311.11
fayette_lin,core_area_um2,27440.6
fayette_lin,die_area_um2,29518.9
fayette_lin,excepted_endpoints,0
fayette_lin,exceptions,1
fayette_lin,hold_slack_ns,0.004766
fayette_lin,period_ns,0.678
fayette_lin,power_mw,72.6602
fayette_lin,setup_slack_ns,0.01452
fayette_lin,synth_cells,47880
fayette_lin,timed_endpoints,72565
fayette_lin,wire_length_um,341298
fayette_lin_141,bench_cycles,7266
fayette_lin_141,bench_idle_from_ns,393.441
fayette_lin_141,bench_idle_to_ns,4303.44
fayette_lin_141,bench_latency_cycles,17
fayette_lin_141,bench_pixels_per_cycle,8
fayette_lin_141,bench_steady_from_ns,756.521
fayette_lin_141,bench_steady_to_ns,4441.78
fayette_lin_141,cell_area_um2,10190.3
fayette_lin_141,core_area_um2,27440.6
fayette_lin_141,die_area_um2,29518.9
fayette_lin_141,excepted_endpoints,0
fayette_lin_141,exceptions,1
fayette_lin_141,hold_slack_ns,0.004162
fayette_lin_141,period_ns,0.625
fayette_lin_141,power_mw,81.4646
fayette_lin_141,setup_slack_ns,0.016703
fayette_lin_141,synth_cells,53545
fayette_lin_141,timed_endpoints,73883
fayette_lin_141,wire_length_um,370352
fayette_lin_151,bench_cycles,7266
fayette_lin_151,bench_idle_from_ns,393.441
fayette_lin_151,bench_idle_to_ns,4303.44
fayette_lin_151,bench_latency_cycles,17
fayette_lin_151,bench_pixels_per_cycle,8
fayette_lin_151,bench_steady_from_ns,756.521
fayette_lin_151,bench_steady_to_ns,4441.78
fayette_lin_151,cell_area_um2,10278.4
fayette_lin_151,core_area_um2,27440.6
fayette_lin_151,die_area_um2,29518.9
fayette_lin_151,excepted_endpoints,0
fayette_lin_151,exceptions,1
fayette_lin_151,hold_slack_ns,0.002177
fayette_lin_151,period_ns,0.625
fayette_lin_151,power_mw,81.0483
fayette_lin_151,setup_slack_ns,0.016401
fayette_lin_151,standard_cell_power_mw,45.6716
fayette_lin_151,synth_cells,54410
fayette_lin_151,timed_endpoints,74162
fayette_lin_151,wire_length_um,377797
fayette_lin_161,bench_cycles,7266
fayette_lin_161,bench_idle_from_ns,393.441
fayette_lin_161,bench_idle_to_ns,4303.44
fayette_lin_161,bench_latency_cycles,17
fayette_lin_161,bench_pixels_per_cycle,8
fayette_lin_161,bench_steady_from_ns,756.521
fayette_lin_161,bench_steady_to_ns,4441.78
fayette_lin_161,cell_area_um2,10285.7
fayette_lin_161,core_area_um2,27959.3
fayette_lin_161,die_area_um2,29517.4
fayette_lin_161,excepted_endpoints,0
fayette_lin_161,exceptions,1
fayette_lin_161,hold_slack_ns,0.00183
fayette_lin_161,period_ns,0.625
fayette_lin_161,power_mw,62.881
fayette_lin_161,setup_slack_ns,0.01601
fayette_lin_161,standard_cell_power_mw,45.0601
fayette_lin_161,synth_cells,54245
fayette_lin_161,timed_endpoints,74056
fayette_lin_161,wire_length_um,370856
fayette_lin_1g6,bench_cycles,7266
fayette_lin_1g6,bench_idle_from_ns,393.441
fayette_lin_1g6,bench_idle_to_ns,4303.44
fayette_lin_1g6,bench_latency_cycles,17
fayette_lin_1g6,bench_pixels_per_cycle,8
fayette_lin_1g6,bench_steady_from_ns,756.521
fayette_lin_1g6,bench_steady_to_ns,4441.78
fayette_lin_1g6,cell_area_um2,10028.7
fayette_lin_1g6,core_area_um2,27440.6
fayette_lin_1g6,die_area_um2,29518.9
fayette_lin_1g6,excepted_endpoints,0
fayette_lin_1g6,exceptions,1
fayette_lin_1g6,hold_slack_ns,0.003238
fayette_lin_1g6,period_ns,0.625
fayette_lin_1g6,power_mw,81.7554
fayette_lin_1g6,setup_slack_ns,0.018267
fayette_lin_1g6,synth_cells,53554
fayette_lin_1g6,timed_endpoints,73033
fayette_lin_1g6,wire_length_um,361556
fayette_lin_base,bench_cycles,7266
fayette_lin_base,bench_idle_from_ns,393.441
fayette_lin_base,bench_idle_to_ns,4303.44
fayette_lin_base,bench_latency_cycles,17
fayette_lin_base,bench_pixels_per_cycle,8
fayette_lin_base,bench_steady_from_ns,756.521
fayette_lin_base,bench_steady_to_ns,4441.78
fayette_lin_base,cell_area_um2,10148.8
fayette_lin_base,core_area_um2,27440.6
fayette_lin_base,die_area_um2,29518.9
fayette_lin_base,excepted_endpoints,0
fayette_lin_base,exceptions,1
fayette_lin_base,hold_slack_ns,0.005137
fayette_lin_base,period_ns,0.625
fayette_lin_base,power_mw,82.6491
fayette_lin_base,setup_slack_ns,0.024142
fayette_lin_base,synth_cells,53554
fayette_lin_base,timed_endpoints,73319
fayette_lin_base,wire_length_um,369237
fayette_lin_eco1,bench_cycles,7266
fayette_lin_eco1,bench_idle_from_ns,426.123
fayette_lin_eco1,bench_idle_to_ns,4660.91
fayette_lin_eco1,bench_latency_cycles,17
fayette_lin_eco1,bench_pixels_per_cycle,8
fayette_lin_eco1,bench_steady_from_ns,819.363
fayette_lin_eco1,bench_steady_to_ns,4810.75
fayette_lin_eco1,cell_area_um2,9384.75
fayette_lin_eco1,core_area_um2,27440.6
fayette_lin_eco1,die_area_um2,29518.9
fayette_lin_eco1,excepted_endpoints,0
fayette_lin_eco1,exceptions,1
fayette_lin_eco1,hold_slack_ns,0.004766
fayette_lin_eco1,period_ns,0.678
fayette_lin_eco1,power_mw,72.7623
fayette_lin_eco1,setup_slack_ns,0.014265
fayette_lin_eco1,synth_cells,48110
fayette_lin_eco1,timed_endpoints,73033
fayette_lin_eco1,wire_length_um,348252
fayette_lin_eco2,bench_cycles,7266
fayette_lin_eco2,bench_idle_from_ns,393.441
fayette_lin_eco2,bench_idle_to_ns,4303.44
fayette_lin_eco2,bench_latency_cycles,17
fayette_lin_eco2,bench_pixels_per_cycle,8
fayette_lin_eco2,bench_steady_from_ns,756.521
fayette_lin_eco2,bench_steady_to_ns,4441.78
fayette_lin_eco2,cell_area_um2,10148.8
fayette_lin_eco2,core_area_um2,27440.6
fayette_lin_eco2,die_area_um2,29518.9
fayette_lin_eco2,excepted_endpoints,0
fayette_lin_eco2,exceptions,1
fayette_lin_eco2,hold_slack_ns,0.005263
fayette_lin_eco2,period_ns,0.625
fayette_lin_eco2,power_mw,82.6463
fayette_lin_eco2,setup_slack_ns,0.024142
fayette_lin_eco2,synth_cells,52881
fayette_lin_eco2,timed_endpoints,73331
fayette_lin_eco2,wire_length_um,369620
fayette_lin_m128,bench_cycles,7266
fayette_lin_m128,bench_idle_from_ns,393.441
fayette_lin_m128,bench_idle_to_ns,4303.44
fayette_lin_m128,bench_latency_cycles,17
fayette_lin_m128,bench_pixels_per_cycle,8
fayette_lin_m128,bench_steady_from_ns,756.521
fayette_lin_m128,bench_steady_to_ns,4441.78
fayette_lin_m128,cell_area_um2,10194.7
fayette_lin_m128,core_area_um2,27959.3
fayette_lin_m128,die_area_um2,29517.4
fayette_lin_m128,excepted_endpoints,0
fayette_lin_m128,exceptions,1
fayette_lin_m128,hold_slack_ns,0.00189
fayette_lin_m128,period_ns,0.625
fayette_lin_m128,power_mw,62.827
fayette_lin_m128,setup_slack_ns,0.020693
fayette_lin_m128,standard_cell_power_mw,44.991
fayette_lin_m128,synth_cells,54139
fayette_lin_m128,timed_endpoints,73501
fayette_lin_m128,wire_length_um,365318
fayette_lin_power,bench_cycles,7266
fayette_lin_power,bench_idle_from_ns,393.441
fayette_lin_power,bench_idle_to_ns,4303.44
fayette_lin_power,bench_latency_cycles,17
fayette_lin_power,bench_pixels_per_cycle,8
fayette_lin_power,bench_steady_from_ns,756.521
fayette_lin_power,bench_steady_to_ns,4441.78
fayette_lin_power,cell_area_um2,10142.6
fayette_lin_power,core_area_um2,27440.6
fayette_lin_power,die_area_um2,29518.9
fayette_lin_power,excepted_endpoints,0
fayette_lin_power,exceptions,1
fayette_lin_power,hold_slack_ns,0.002119
fayette_lin_power,period_ns,0.625
fayette_lin_power,power_mw,80.9237
fayette_lin_power,setup_slack_ns,0.019032
fayette_lin_power,standard_cell_power_mw,45.5462
fayette_lin_power,synth_cells,53876
fayette_lin_power,timed_endpoints,73607
fayette_lin_power,wire_length_um,371305
