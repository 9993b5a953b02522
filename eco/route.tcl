source $::env(FLOW_DIR)/common.tcl

read_libraries {ss ff}
load_db
load_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

set nets_file [file join $::env(BUILD_DIR) eco_nets.txt]
set handle [open $nets_file]
set touched [regexp -all -inline {\S+} [read $handle]]
close $handle

# nets that an earlier stage made and left without wires, such as the spares' ties
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [lsearch -exact $touched [$net getName]] < 0} {
    lappend touched [$net getName]
  }
}

proc destroy_wires {names} {
  global block
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "no net $name"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}

# global routes for the touched nets only
set start_time [clock seconds]
global_route -start_incremental
set unwired [destroy_wires $touched]
global_route -end_incremental -congestion_report_file $report_dir/eco_route_congestion.rpt
puts "eco route: [llength $touched] touched nets, $unwired of them had wires"

# The router stops with DRT-1231 when the incremental global route took wire off untouched nets.
# Their wires are destroyed too, found by the opens they show, and the route is run again.
set rerouted $touched
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $report_dir/eco_route_drc.rpt -verbose 1} message]} {
    break
  }
  if {![string match *DRT-1231* $message] || $attempt > 3} {
    error $message
  }
  with_output_to_variable wiring {check_wiring -verbose}
  set broken {}
  foreach {line name} [regexp -all -inline -line {^[A-Z][a-z]+(?: [a-z]+)* (\S+) \S+ \(} $wiring] {
    if {[lsearch -exact $rerouted $name] < 0} {
      lappend broken $name
    }
  }
  if {[llength $broken] == 0} {
    error "DRT-1231, and no untouched net shows an open: $message"
  }
  puts "eco route: DRT-1231 on [llength $broken] untouched nets, such as [lindex $broken 0]; their wires go too"
  destroy_wires $broken
  lappend rerouted {*}$broken
}

set drc_count 0
if {[file exists $report_dir/eco_route_drc.rpt]} {
  set handle [open $report_dir/eco_route_drc.rpt]
  set drc_count [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
set report [open $report_dir/eco_route_summary.rpt w]
puts $report "nets_touched [llength $touched]"
puts $report "nets_rerouted [llength $rerouted]"
puts $report "router_violations $drc_count"
puts $report "seconds [expr {[clock seconds] - $start_time}]"
close $report
if {$drc_count > 0} {
  error "$drc_count router rule violations (eco_route_drc.rpt)"
}

write_db $::env(OUT_DB)
