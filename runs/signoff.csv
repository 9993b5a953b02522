name,figure,value
arganil_idft,bench_symbol_cycles,34540
arganil_idft,bench_transform_cycles,7449
arganil_idft,cell_area_um2,9404.74
arganil_idft,core_area_um2,54154.3
arganil_idft,die_area_um2,55244.9
arganil_idft,excepted_endpoints,324
arganil_idft,exceptions,10
arganil_idft,hold_slack_ns,0.007571
arganil_idft,max_delays_ns,0.904
arganil_idft,period_ns,0.904
arganil_idft,power_mw,144.552
arganil_idft,setup_slack_ns,0.022277
arganil_idft,synth_cells,53082
arganil_idft,timed_endpoints,45808
arganil_idft,wire_length_um,832002
