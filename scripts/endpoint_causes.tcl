source $::env(FLOW_DIR)/common.tcl

read_libraries ss
load_db
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
read_spef $::env(CAUSES_SPEF)

# every core-clock setup endpoint under the slack limit, with its start, gates, distance and cause
set limit $::env(CAUSES_LIMIT_PS)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc place_of {pin} {
  global block dbu
  if {[get_property $pin is_port]} {
    set bterm [$block findBTerm [get_full_name $pin]]
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

set out [open $::env(CAUSES_OUT) w]
puts $out "slack_ps\tstart\tend\tgates\tdistance_um\tcause"
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $limit]
foreach path $paths {
  if {[get_full_name [get_property $path endpoint_clock]] ne "core_clk"} {
    continue
  }
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set gates 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
      incr gates
    }
  }
  set gates [expr {max(0, $gates - 1)}]
  lassign [place_of $start] sx sy
  lassign [place_of $end] ex ey
  set distance [expr {abs($sx - $ex) + abs($sy - $ey)}]
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  if {[get_property $start is_port] || [get_property $end is_port]} {
    set cause port
  } elseif {[string match *u_macro/* $end_name] || [string match *u_macro/* $start_name]} {
    set cause sram_pin
  } elseif {[string match *u_icg/ENA $end_name]} {
    set cause clock_gate
  } elseif {$distance > 100.0} {
    set cause wire
  } else {
    set cause depth
  }
  puts $out [format "%.1f\t%s\t%s\t%d\t%.1f\t%s" [get_property $path slack] $start_name $end_name $gates $distance $cause]
}
close $out
