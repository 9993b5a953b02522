set core_period 10000
set ring_period 10000
# the crossings keep the bound of release 2.1 in shift, where both clocks run at 10 ns
set crossing_bound 904
source [file join [file dirname [info script]] clocks.sdc]

# scan shift holds the scan enable and test mode on
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] boundary.sdc]

source /opt/signoff/sdc.tcl
set at_core [at_mean_arrival core_clk]
set at_ring [at_mean_arrival ring_clk]

# core clock ports and chains 0 to 14
set core_in [get_ports {desc_valid desc_data[*] smp_valid smp_data[*] out_ready scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_out [get_ports {desc_ready smp_ready out_valid out_data[*] out_hdr out_last scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$at_core -max 3000 $core_in
set_input_delay {*}$at_core -min 0 $core_in
set_output_delay {*}$at_core -max 3000 $core_out
set_output_delay {*}$at_core -min 0 $core_out

# ring clock ports and chain 15
set ring_in [get_ports {ring_in_valid ring_in_data[*] ring_id[*] scan_in[15]}]
set ring_out [get_ports {ring_out_valid ring_out_data[*] scan_out[15]}]
set_input_delay {*}$at_ring -max 3000 $ring_in
set_input_delay {*}$at_ring -min 0 $ring_in
set_output_delay {*}$at_ring -max 3000 $ring_out
set_output_delay {*}$at_ring -min 0 $ring_out

source [file join [file dirname [info script]] crossings.sdc]
