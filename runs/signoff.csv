name,figure,value
arganil_idft,bench_symbol_cycles,34540
arganil_idft,bench_transform_cycles,7449
arganil_idft,cell_area_um2,9852.83
arganil_idft,core_area_um2,54154.3
arganil_idft,die_area_um2,55244.9
arganil_idft,excepted_endpoints,324
arganil_idft,exceptions,10
arganil_idft,hold_slack_ns,0.00786
arganil_idft,max_delays_ns,1.7178
arganil_idft,period_ns,0.8138
arganil_idft,power_mw,146.123
arganil_idft,setup_slack_ns,0.019983
arganil_idft,synth_cells,55325
arganil_idft,timed_endpoints,49088
arganil_idft,wire_length_um,772691
arganil_idft_1105,bench_symbol_cycles,34540
arganil_idft_1105,bench_transform_cycles,7449
arganil_idft_1105,cell_area_um2,9852.83
arganil_idft_1105,core_area_um2,54154.3
arganil_idft_1105,die_area_um2,55244.9
arganil_idft_1105,excepted_endpoints,324
arganil_idft_1105,exceptions,10
arganil_idft_1105,hold_slack_ns,0.00786
arganil_idft_1105,max_delays_ns,0.904
arganil_idft_1105,period_ns,0.904
arganil_idft_1105,power_mw,139.879
arganil_idft_1105,setup_slack_ns,0.110183
arganil_idft_1105,synth_cells,55325
arganil_idft_1105,timed_endpoints,49088
arganil_idft_1105,wire_length_um,772691
arganil_idft_eco,bench_symbol_cycles,34540
arganil_idft_eco,bench_transform_cycles,7449
arganil_idft_eco,cell_area_um2,9436.48
arganil_idft_eco,core_area_um2,54154.3
arganil_idft_eco,die_area_um2,55244.9
arganil_idft_eco,excepted_endpoints,324
arganil_idft_eco,exceptions,10
arganil_idft_eco,hold_slack_ns,0.007571
arganil_idft_eco,max_delays_ns,0.904
arganil_idft_eco,period_ns,0.904
arganil_idft_eco,power_mw,144.553
arganil_idft_eco,setup_slack_ns,0.019655
arganil_idft_eco,synth_cells,53344
arganil_idft_eco,timed_endpoints,45808
arganil_idft_eco,wire_length_um,832582
arganil_idft_metal,bench_symbol_cycles,34540
arganil_idft_metal,bench_transform_cycles,7449
arganil_idft_metal,cell_area_um2,9818.78
arganil_idft_metal,core_area_um2,54154.3
arganil_idft_metal,die_area_um2,55244.9
arganil_idft_metal,excepted_endpoints,324
arganil_idft_metal,exceptions,10
arganil_idft_metal,hold_slack_ns,0.007061
arganil_idft_metal,max_delays_ns,0.904
arganil_idft_metal,period_ns,0.904
arganil_idft_metal,power_mw,144.518
arganil_idft_metal,setup_slack_ns,0.038229
arganil_idft_metal,synth_cells,54399
arganil_idft_metal,timed_endpoints,48876
arganil_idft_metal,wire_length_um,772162
