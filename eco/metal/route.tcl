source $::env(FLOW_DIR)/common.tcl

read_libraries
load_db

set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set start_time [clock seconds]

set handle [open [file join $::env(BUILD_DIR) metal_nets.txt]]
set touched {}
foreach name [regexp -all -inline {\S+} [read $handle]] {
  dict set touched $name 1
}
close $handle

set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]

# the patched base with every wire it has, into which the new routes are spliced
set patched_def [file join $::env(BUILD_DIR) metal_patched.def]
write_def $patched_def

# Every other wired signal net is held. In this scratch session it becomes a special net whose wires are
# special wires, which the router must keep clear of and never rips up; the spliced DEF keeps its wire.
set held {}
set unwired 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $touched [$net getName]]} {
    continue
  }
  # A net with no wire (an unused macro output, say) is held too, since its pins may lie above the top layer.
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    $net setSpecial
    incr unwired
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $shape_iterator begin $wire
  while {[$shape_iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set box [$via getBBox]
      odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] STRIPE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] STRIPE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  lappend held $net
}
puts "metal route: [llength $held] nets held, $unwired unwired nets held, [dict size $touched] touched"

# the touched nets lose their wires and are routed on the lowest layers that serve
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}

set top_layer $::env(METAL_TOP_LAYER)
set_routing_layers -signal M2-$top_layer -clock M2-$top_layer
global_route -congestion_report_file $report_dir/metal_route_congestion.rpt -verbose
file delete $report_dir/metal_route_drc.rpt
detailed_route -output_drc $report_dir/metal_route_drc.rpt -verbose 1

set drc_count 0
if {[file exists $report_dir/metal_route_drc.rpt]} {
  set handle [open $report_dir/metal_route_drc.rpt]
  set drc_count [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}

# the new routes spliced into the patched base
set routed_def [file join $::env(BUILD_DIR) metal_routed.def]
write_def $routed_def
exec python3 [file join $::env(FLOW_DIR) .. eco metal splice_def.py] --base $patched_def --routed $routed_def \
  --nets [file join $::env(BUILD_DIR) metal_nets.txt] --out [file join $::env(BUILD_DIR) route.def] \
  >@ stdout 2>@ stderr

# layers of the new wires
set layers {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL"} {
    error "touched net $name has no wire after routing"
  }
  $shape_iterator begin [$net getWire]
  while {[$shape_iterator next $shape]} {
    if {![$shape isVia]} {
      dict incr layers [[$shape getTechLayer] getName]
    }
  }
}

set report [open $report_dir/metal_route_summary.rpt w]
puts $report "top_layer $top_layer"
puts $report "nets_touched [dict size $touched]"
puts $report "nets_held [llength $held]"
puts $report "router_violations $drc_count"
foreach layer [lsort [dict keys $layers]] {
  puts $report "shapes_$layer [dict get $layers $layer]"
}
puts $report "seconds [expr {[clock seconds] - $start_time}]"
close $report

if {$drc_count > 0} {
  error "$drc_count router rule violations (metal_route_drc.rpt)"
}

write_db $::env(OUT_DB)
