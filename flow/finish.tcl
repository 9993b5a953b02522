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
set build_dir $::env(BUILD_DIR)
file mkdir $report_dir

# Filler in every gap of the rows, in the threshold flavour of its neighbours. The fillers draw
# nothing on the metal layers, so they go in after routing; the decaps stand since the route stage.
set fillers {}
foreach flavour {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect

# final checks
set faults {}
check_placement -verbose -report_file_name $report_dir/finish_placement.rpt
if {[file exists $report_dir/finish_placement.rpt] && [file size $report_dir/finish_placement.rpt] > 0} {
  lappend faults "placement is not legal (finish_placement.rpt)"
}
set wiring_faults [check_wiring]
if {$wiring_faults > 0} {
  lappend faults "$wiring_faults wiring faults (opens, dead ends)"
}
set antenna_violations [check_antennas -report_file $report_dir/finish_antennas.rpt]
if {$antenna_violations > 0} {
  lappend faults "$antenna_violations antenna violations"
}
check_power_grid -net VDD
check_power_grid -net VSS

# the router's own rule check over the whole die
file delete $report_dir/finish_drc.rpt
detailed_route -check_only -output_drc $report_dir/finish_drc.rpt -verbose 0
set drc_count 0
if {[file exists $report_dir/finish_drc.rpt]} {
  set handle [open $report_dir/finish_drc.rpt]
  set drc_count [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
puts "router rule violations: $drc_count"

# database, DEF and netlist for sign-off, written before extraction, which drops the router's patches
write_db [file join $build_dir final.odb]
write_def [file join $build_dir final.def]

# Taps, fillers and decaps have no Liberty view, so -remove_cells cannot name them; their
# instances, which join no signal, are dropped from the written netlist instead.
set netlist [file join $build_dir final.v]
write_verilog $netlist.full
set source [open $netlist.full]
set target [open $netlist w]
set dropped 0
while {[gets $source line] >= 0} {
  if {[regexp {^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\);\s*$} $line]} {
    incr dropped
    continue
  }
  puts $target $line
}
close $source
close $target
file delete $netlist.full
puts "netlist: $dropped tap, filler and decap instances left out"

# timing on extracted wires; one set of rules serves both corners
extract_parasitics -ext_model_file $extraction_rules
write_spef [file join $build_dir final.spef]
read_spef [file join $build_dir final.spef]
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 \
  > $report_dir/finish_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $report_dir/finish_hold.rpt
clock_report $report_dir/finish_clocks.rpt

# cell count, area and threshold voltage mix; taps, fillers and decaps are not logic
set cells 0
set cell_area 0.0
set slvt 0
set decaps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    continue
  }
  if {[regexp {^(TAPCELL|FILLER)} $name]} {
    continue
  }
  if {[string match DECAP* $name]} {
    incr decaps
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match *_SL $name]} {
    incr slvt
  }
}
set summary [open $report_dir/finish_summary.rpt w]
puts $summary "setup_wns_ps [format %.1f [sta::worst_slack -max]]"
puts $summary "setup_tns_ps [format %.1f [sta::total_negative_slack -max]]"
puts $summary "hold_wns_ps [format %.1f [sta::worst_slack -min]]"
puts $summary "cells $cells"
puts $summary "cell_area_um2 [format %.1f $cell_area]"
puts $summary "slvt_share_pct [format %.1f [expr {100.0 * $slvt / $cells}]]"
puts $summary "decap_cells $decaps"
puts $summary "router_violations $drc_count"
close $summary
report_tns >> $report_dir/finish_summary.rpt
report_wns >> $report_dir/finish_summary.rpt
report_worst_slack -min >> $report_dir/finish_summary.rpt
report_design_area >> $report_dir/finish_summary.rpt
with_output_to_variable limits {report_check_types -max_slew -max_capacitance -max_fanout -violators}
set handle [open $report_dir/finish_summary.rpt a]
puts $handle $limits
close $handle
set limit_violations [regexp -all {VIOLATED} $limits]
if {$limit_violations > 0} {
  lappend faults "$limit_violations slew, capacitance or fanout violations (finish_summary.rpt)"
}

# the stage database is written only when every check passes, so make does not take a failed
# finish as done; final.odb and final.def stay for a look at what failed
if {$drc_count > 0} {
  lappend faults "$drc_count router rule violations (finish_drc.rpt)"
}
if {[llength $faults] > 0} {
  foreach fault $faults {
    puts "ERROR: $fault"
  }
  error "[llength $faults] final checks failed"
}
write_db $::env(OUT_DB)
