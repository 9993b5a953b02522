source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scan_cells.tcl

read_libraries
load_db
load_constraints
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# Legalize first: buffers that timing-driven placement adds late can stand over the macros.
detailed_placement

# limits of slew, load and fanout, which also gives scan_en its buffer tree
estimate_parasitics -placement
repair_design
detailed_placement

# placed timing as the netlist gives it, before sizing
estimate_parasitics -placement
report_tns > $report_dir/place_detail_unsized.rpt
report_wns >> $report_dir/place_detail_unsized.rpt
report_checks -path_delay max -group_path_count 50 -format end >> $report_dir/place_detail_unsized.rpt

# Synthesis sized the drivers for plain flops, which are faster than the scan flops swapped in since,
# and for shorter wires than placement gives. They are resized and swapped in threshold here, without
# new logic, so that the timing below shows what only the logic can mend.
repair_timing -setup -sequence "size,vt_swap"
detailed_placement
check_placement -verbose -report_file_name $report_dir/place_detail_legality.rpt

# every endpoint constrained, now with the chains stitched
check_setup -verbose -unconstrained_endpoints > $report_dir/place_detail_check_setup.rpt
set handle [open $report_dir/place_detail_check_setup.rpt]
set setup_report [read $handle]
close $handle
if {[regexp -nocase {(\d+)\s+unconstrained endpoint} $setup_report -> unconstrained] && $unconstrained > 0} {
  error "$unconstrained unconstrained endpoints (see place_detail_check_setup.rpt)"
}

# placed timing at SS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 \
  > $report_dir/place_detail_setup.rpt
report_checks -path_delay max -group_path_count 200 -format end >> $report_dir/place_detail_setup.rpt
report_checks -path_delay min -group_path_count 20 -format end > $report_dir/place_detail_hold.rpt
report_tns > $report_dir/place_detail_summary.rpt
report_wns >> $report_dir/place_detail_summary.rpt
report_design_area >> $report_dir/place_detail_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/place_detail_summary.rpt

# cell count by kind; taps are not logic
set counts [dict create cells 0 taps 0 macros 0 scan_flops 0 plain_flops 0 clock_gates 0 buffers 0]
set cell_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr counts macros
    continue
  }
  if {[string match TAPCELL* $name]} {
    dict incr counts taps
    continue
  }
  dict incr counts cells
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[is_scan_flop $name]} {
    dict incr counts scan_flops
  } elseif {[is_plain_flop $name]} {
    dict incr counts plain_flops
  } elseif {[string match ICG* $name]} {
    dict incr counts clock_gates
  } elseif {[regexp {^(BUF|HB)} $name]} {
    dict incr counts buffers
  }
}
set report [open $report_dir/place_detail_cells.rpt w]
dict for {kind count} $counts {
  puts $report "$kind $count"
}
puts $report "cell_area_um2 [format %.1f $cell_area]"
set scan_enable_loads [llength [get_pins -of_objects [get_nets -of_objects [get_ports scan_en]] -filter "direction == input"]]
puts $report "scan_en_port_fanout $scan_enable_loads"
close $report

write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def
