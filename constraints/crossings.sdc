# ring and core clocks are asynchronous. crossing_bound is one core period in the functional mode (the grade's)
# and 904 ps in the shift mode. Every path between them goes through the request and
# acknowledge handshake, whose data is held until the far side has synchronised the request, so
# the path only needs to arrive within one core period and its hold check is meaningless.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# The reset pins are asynchronous and feed only their two-flop reset synchronisers, which take
# either edge at any time, so the pin is bounded to one core period and has no hold check. The
# input delay of nothing only gives the timer a start for that bound.
set_input_delay {*}$at_core 0 [get_ports core_rst_n]
set_input_delay {*}$at_ring 0 [get_ports ring_rst_n]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
