source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scan_cells.tcl

read_libraries
load_db
load_constraints

set block [ord::get_db_block]
set db [ord::get_db]
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

set scan_enable [$block findNet [get_full_name [get_nets -of_objects [get_ports scan_en]]]]
if {$scan_enable eq "NULL"} {
  error "scan_en has no net"
}
set sync_names [synchronizer_instances]

proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

proc connect_pin {inst pin net} {
  if {$net ne "NULL"} {
    [$inst findITerm $pin] connect $net
  }
}

# swap every functional flop for its scan twin; the synchronizer stages stay plain
set swapped 0
set kept {}
set inverters 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![is_plain_flop $master_name]} {
    continue
  }
  set name [$inst getName]
  if {[is_synchronizer $name $sync_names]} {
    lappend kept $name
    continue
  }
  set twin [scan_twin $master_name]
  if {$twin eq {}} {
    error "$name ($master_name) has no scan twin"
  }
  lassign $twin twin_name needs_inverter
  set twin_master [$db findMaster $twin_name]
  set data [net_of $inst D]
  set clock [net_of $inst CLK]
  set output_pin [expr {$needs_inverter ? "Q" : "QN"}]
  set output [net_of $inst $output_pin]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin_master $name]

  # a Q flop becomes QN: invert its data so the register keeps its value
  if {$needs_inverter && $data ne "NULL"} {
    set inverted [odb::dbNet_create $block "${name}_scan_d"]
    set inverter [odb::dbInst_create $block [$db findMaster INVx1[regsub {^.*?(_ASAP7_75t_\w+)$} $twin_name {\1}]] "${name}_scan_inv"]
    connect_pin $inverter A $data
    connect_pin $inverter Y $inverted
    set data $inverted
    incr inverters
  }
  connect_pin $scan_inst D $data
  connect_pin $scan_inst CLK $clock
  connect_pin $scan_inst QN $output
  connect_pin $scan_inst SE $scan_enable
  incr swapped
}

global_connect

set report [open $report_dir/scan_swap.rpt w]
puts $report "scan_flops $swapped"
puts $report "data_inverters $inverters"
puts $report "synchronizer_flops [llength $kept]"
foreach name [lsort $kept] {
  puts $report "  $name"
}
close $report
puts "swapped $swapped flops, kept [llength $kept] synchronizer flops"

write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def
