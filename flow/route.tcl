source $::env(FLOW_DIR)/common.tcl
source [file join [file dirname $::env(FLOW_DIR)] scripts clock_report.tcl]

read_libraries {ss ff}
load_db
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# Global routing at full capacity: with the capacity of M2 and M3 cut by a tenth or more for
# pin access, the mouths of the macro channels exceed it by a few tracks, while at full
# capacity the route has no overflow and the die is 20% used. Detailed routing starts only
# from a global route without overflow.
proc overflow_edges {report} {
  if {![file exists $report]} {
    return 0
  }
  set handle [open $report]
  set count [regexp -all -line {^violation type:} [read $handle]]
  close $handle
  return $count
}

file delete $report_dir/route_congestion.rpt $report_dir/route_congestion_after.rpt
global_route -congestion_report_file $report_dir/route_congestion.rpt -allow_congestion -verbose
set overflow [overflow_edges $report_dir/route_congestion.rpt]
puts "global route: $overflow gcell edges over capacity"

# Repair on global routes: setup at SS only. Global routes show the clock skew about twice
# as large as the routed tree extracts (77 against 29 to 38 ps), and hold repair on them added
# some 2,800 buffers that the extracted timing does not ask for. Hold is repaired on extracted
# wires in the ECO stage instead.
estimate_parasitics -global_routing
report_tns > $report_dir/route_global_before.rpt
report_wns >> $report_dir/route_global_before.rpt
report_worst_slack -min >> $report_dir/route_global_before.rpt
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/route_congestion_after.rpt
set overflow [overflow_edges $report_dir/route_congestion_after.rpt]
puts "global route after repair: $overflow gcell edges over capacity"

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 \
  > $report_dir/route_global_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $report_dir/route_global_hold.rpt
report_tns > $report_dir/route_global_summary.rpt
report_wns >> $report_dir/route_global_summary.rpt
report_worst_slack -min >> $report_dir/route_global_summary.rpt
report_design_area >> $report_dir/route_global_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/route_global_summary.rpt
clock_report $report_dir/route_global_clocks.rpt
write_db [file join $::env(BUILD_DIR) route_global.odb]

if {$overflow > 0} {
  error "global route has $overflow gcell edges over capacity (route_congestion_after.rpt)"
}

# antennas
# The derived technology LEF, like the kit's, has no antenna rules and the kit has no diode
# cell, so the check must find nothing; a finding stops the stage, since nothing here can mend it.
set antenna_violations [check_antennas -report_file $report_dir/route_antennas.rpt]
if {$antenna_violations > 0} {
  error "$antenna_violations antenna violations after global routing (route_antennas.rpt)"
}

# Decaps go in before detailed routing, since their M1 obstructions would break spacing
# to wires laid before them. The Liberty views give no capacitance for them, so each cell
# counts by its area in sites, and the target is a share of the free row area, laid where
# the static drop is largest.
set decap_share 0.30
set site_width 0.054
set decap_cells {}
foreach size {10 6 4 2 1} {
  set master [[ord::get_db] findMaster DECAPx${size}_ASAP7_75t_R]
  lappend decap_cells DECAPx${size}_ASAP7_75t_R [expr {double([$master getWidth]) / $dbu / $site_width}]
}
set free_sites 0.0
foreach row [$block getRows] {
  set free_sites [expr {$free_sites + [$row getSiteCount]}]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set free_sites [expr {$free_sites - double([[$inst getMaster] getWidth]) / $dbu / $site_width}]
}
set decap_target [expr {$decap_share * $free_sites}]
analyze_power_grid -net VDD -corner ss
insert_decap -target_cap $decap_target -cells $decap_cells -net VDD
global_connect
set decap_count 0
foreach inst [$block getInsts] {
  if {[string match DECAP* [[$inst getMaster] getName]]} {
    incr decap_count
  }
}
puts "decap cells: $decap_count for [format %.0f $decap_target] of [format %.0f $free_sites] free sites"

# detailed routing
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
write_db $::env(OUT_DB)
