`verilator_config

// latencies are read by the core and the benches
lint_off -rule UNUSEDPARAM -file "*rtl/*.sv" -match "*LATENCY*"

// bits below the rounding point
lint_off -rule UNUSEDSIGNAL -file "*rtl/bfly_wfta5.sv" -match "*_full'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/bfly_wfta5.sv" -match "*'q?_??'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/tw_lane.sv" -match "*_full'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/tw_gen.sv" -match "*_full'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/tw_gen.sv" -match "*_round'*"

// the top bit of each table field is zero in a legal table
lint_off -rule UNUSEDSIGNAL -file "*rtl/tw_gen.sv" -match "*'table_data'*"

// only the two-lane form reads the pass bit
lint_off -rule UNUSEDSIGNAL -file "*rtl/tw_gen.sv" -match "*'in_pass'*"
