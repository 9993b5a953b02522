# The core clock's period is the speed grade's, from one variable: 813.8 ps for the 1,228.8 MHz grade (the
# default, which the layout is built and signed off at) and 904 ps for the 1,105.92 MHz grade, whose sign-off
# configuration passes CORE_PERIOD as a mode variable. Every bound that is one core period follows it; every
# other value is the same for both grades.
if {[info exists CORE_PERIOD]} {
  set core_period $CORE_PERIOD
} elseif {[info exists ::env(CORE_PERIOD)]} {
  set core_period $::env(CORE_PERIOD)
} else {
  set core_period 813.8
}
if {$core_period != 813.8 && $core_period != 904} {
  error "func.sdc: CORE_PERIOD $core_period is neither grade's period (813.8 or 904 ps)"
}
set crossing_bound $core_period
set ring_period 5000
source [file join [file dirname [info script]] clocks.sdc]

# Mission mode keeps scan off. Layout runs with SCAN_FREE=1 and leaves both ports free, so that
# repair also sees the shift paths.
if {![info exists ::env(SCAN_FREE)] || $::env(SCAN_FREE) != 1} {
  set_case_analysis 0 [get_ports scan_mode]
  set_case_analysis 0 [get_ports scan_en]
}

source [file join [file dirname [info script]] boundary.sdc]

source /opt/signoff/sdc.tcl
set at_core [at_mean_arrival core_clk]
set at_ring [at_mean_arrival ring_clk]

# descriptor and sample streams from the equalizer
set stream_in [get_ports {desc_valid desc_data[*] smp_valid smp_data[*]}]
set stream_out [get_ports {desc_ready smp_ready}]
set_input_delay {*}$at_core -max 400 $stream_in
set_input_delay {*}$at_core -min 0 $stream_in
set_output_delay {*}$at_core -max 450 $stream_out
set_output_delay {*}$at_core -min 0 $stream_out

# output stream to the demapper
set_input_delay {*}$at_core -max 400 [get_ports out_ready]
set_input_delay {*}$at_core -min 0 [get_ports out_ready]
set demapper_out [get_ports {out_valid out_data[*] out_hdr out_last}]
set_output_delay {*}$at_core -max 450 $demapper_out
set_output_delay {*}$at_core -min 0 $demapper_out

# control ring
set ring_in [get_ports {ring_in_valid ring_in_data[*] ring_id[*]}]
set ring_out [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$at_ring -max 2000 $ring_in
set_input_delay {*}$at_ring -min 0 $ring_in
set_output_delay {*}$at_ring -max 2000 $ring_out
set_output_delay {*}$at_ring -min 0 $ring_out

# test ports, chain 15 on the ring clock
set core_test_in [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_test_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$at_core -max 400 $core_test_in
set_input_delay {*}$at_core -min 0 $core_test_in
set_output_delay {*}$at_core -max 450 $core_test_out
set_output_delay {*}$at_core -min 0 $core_test_out
set_input_delay {*}$at_ring -max 400 [get_ports {scan_in[15]}]
set_input_delay {*}$at_ring -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$at_ring -max 450 [get_ports {scan_out[15]}]
set_output_delay {*}$at_ring -min 0 [get_ports {scan_out[15]}]

source [file join [file dirname [info script]] crossings.sdc]

# With scan left free for layout, the test inputs of the core chains would be timed at the core period.
# scan_en and scan_mode are constant in mission mode and change only between shift cycles of 10 ns, so their
# setup gets eleven core periods (8.95 ns at 813.8 ps, 9.94 ns at 904 ps, both within one shift cycle). Hold
# stays at the launch edge, where shift repair needs it. Sign-off's functional mode times scan_in at one period,
# since the scan input of a flip-flop keeps its setup check with scan_en held at 0. Timed so from placement on,
# the chain heads cost 940 more cells (run signoff-14), so scan_in gets the eleven periods until the route, and
# the ECO stage and the finish time it at one period and repair the few heads that the route leaves short.
# scan_out keeps the single period, because the last flip-flop of a chain can have functional readers as well.
if {[info exists ::env(SCAN_FREE)] && $::env(SCAN_FREE) == 1} {
  set test_controls [get_ports {scan_en scan_mode}]
  if {![info exists ::env(STAGE)] || $::env(STAGE) ni {eco finish}} {
    set test_controls $core_test_in
  }
  set_multicycle_path -setup 11 -from $test_controls
  set_multicycle_path -hold 10 -from $test_controls
  # the crossing bound would otherwise hold scan_en to the ring chain's registers to one core period
  set_max_delay [expr {11 * $core_period}] -ignore_clock_latency -from $test_controls -to [get_clocks ring_clk]
}
