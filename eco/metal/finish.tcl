source $::env(FLOW_DIR)/common.tcl
source [file join [file dirname $::env(FLOW_DIR)] scripts clock_report.tcl]

# the spliced layout: release 1.2 with the patch and the new routes
read_libraries {ss ff}
set build_dir $::env(BUILD_DIR)
read_def [file join $build_dir route.def]
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# the pins of every net that the patch touched
set handle [open [file join $build_dir metal_nets.txt]]
set touched_pins {}
foreach name [regexp -all -inline {\S+} [read $handle]] {
  set net [get_nets -quiet $name]
  if {[llength $net] == 0} {
    set net [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
  }
  if {[llength $net] == 0} {
    error "no net $name"
  }
  lappend touched_pins {*}[get_pins -quiet -of_objects $net]
}
close $handle

proc extract {name} {
  global extraction_rules build_dir
  extract_parasitics -ext_model_file $extraction_rules
  write_spef [file join $build_dir $name]
  read_spef [file join $build_dir $name]
}

proc touched_slack {corner min_max} {
  global touched_pins
  set slack 1e30
  foreach path [find_timing_paths -through $touched_pins -path_delay $min_max -corner $corner -group_path_count 1] {
    set slack [expr {min($slack, [get_property $path slack])}]
  }
  return [list [sta::worst_slack -$min_max -corner $corner] $slack]
}

proc timing_rows {mode} {
  set rows {}
  foreach corner {ss ff} {
    lassign [touched_slack $corner max] setup touched_setup
    lassign [touched_slack $corner min] hold touched_hold
    lappend rows [list $mode $corner $setup $touched_setup $hold $touched_hold]
  }
  return $rows
}

# checks of the layout
set faults {}
file delete $report_dir/metal_finish_placement.rpt
check_placement -verbose -report_file_name $report_dir/metal_finish_placement.rpt
if {[file exists $report_dir/metal_finish_placement.rpt] && [file size $report_dir/metal_finish_placement.rpt] > 0} {
  lappend faults "placement is not legal (metal_finish_placement.rpt)"
}
set wiring_faults [check_wiring]
if {$wiring_faults > 0} {
  lappend faults "$wiring_faults wiring faults (opens, dead ends)"
}
set antenna_violations [check_antennas -report_file $report_dir/metal_finish_antennas.rpt]
if {$antenna_violations > 0} {
  lappend faults "$antenna_violations antenna violations"
}
file delete $report_dir/metal_finish_rules.rpt
detailed_route -check_only -output_drc $report_dir/metal_finish_rules.rpt -verbose 0
set drc_count 0
if {[file exists $report_dir/metal_finish_rules.rpt]} {
  set handle [open $report_dir/metal_finish_rules.rpt]
  set drc_count [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
if {$drc_count > 0} {
  lappend faults "$drc_count router rule violations (metal_finish_rules.rpt)"
}

# database, DEF and netlist, as the flow's finish stage writes them
write_db [file join $build_dir final.odb]
write_def [file join $build_dir final.def]
set netlist [file join $build_dir final.v]
write_verilog $netlist.full
set source [open $netlist.full]
set target [open $netlist w]
while {[gets $source line] >= 0} {
  if {![regexp {^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\);\s*$} $line]} {
    puts $target $line
  }
}
close $source
close $target
file delete $netlist.full

# timing in both modes at both corners, on extracted wires
extract final.spef
report_checks -through $touched_pins -path_delay max -group_path_count 8 -digits 1 -fields {cap slew} \
  > $report_dir/metal_finish_touched.rpt
report_checks -through $touched_pins -path_delay min -group_path_count 8 -digits 1 -fields {cap slew} \
  >> $report_dir/metal_finish_touched.rpt
clock_report $report_dir/metal_finish_clocks.rpt
set rows [timing_rows func]

# The first set_mode renames the mode in use and clears its constraints; the scenes stay.
set shift_sdc [file join $build_dir metal_shift.sdc]
exec python3 [file join $::env(FLOW_DIR) flatten_sdc.py] [file join $::env(FLOW_DIR) .. constraints shift.sdc] $shift_sdc
set_mode shift
read_sdc $shift_sdc
source [file join $stack_dir setRC.tcl]
set_propagated_clock [all_clocks]
lappend rows {*}[timing_rows shift]
report_checks -through $touched_pins -path_delay min -group_path_count 8 -digits 1 > $report_dir/metal_finish_touched_shift.rpt

set summary [open $report_dir/metal_finish_summary.rpt w]
puts $summary [format "%-6s %-6s %10s %12s %10s %12s" mode corner setup_ps touched_setup hold_ps touched_hold]
foreach row $rows {
  puts $summary [format "%-6s %-6s %10.1f %12.1f %10.1f %12.1f" {*}$row]
  if {[lindex $row 2] < 0 || [lindex $row 4] < 0} {
    lappend faults "[lindex $row 0] mode fails timing at [lindex $row 1]"
  }
}
puts $summary "router_violations $drc_count"
puts $summary "antenna_violations $antenna_violations"
close $summary

if {[llength $faults] > 0} {
  foreach fault $faults {
    puts "ERROR: $fault"
  }
  error "[llength $faults] final checks failed"
}
write_db $::env(OUT_DB)
