# Register-to-register paths of a synthesized netlist at SS, one worst path per endpoint, with the number of
# gates on each. No wires are extracted: the delays are those of the cells and their pin loads, as in the
# netlist that synthesis writes. Writes a tab-separated table (DEPTH_OUT) read by scripts/depth_table.py.
#   NETLIST  the synthesized netlist        SDC       its constraints
#   DEPTH_OUT  output table                  DEPTH_ENDS  endpoints to report (default 30000)
source $::env(FLOW_DIR)/common.tcl

read_libraries ss
load_netlist
read_sdc $::env(SDC)

set limit 30000
if {[info exists ::env(DEPTH_ENDS)]} {
  set limit $::env(DEPTH_ENDS)
}

set handle [open $::env(DEPTH_OUT) w]
puts $handle "start\tend\tgates\tarrival_ps\tslack_ps"
set ends [find_timing_paths -path_delay max -group_path_count $limit -endpoint_path_count 1 -sort_by_slack]
set written 0
foreach path_end $ends {
  set points [get_property $path_end points]
  set start_pin [get_property [lindex $points 0] pin]
  set end_pin [get_property [lindex $points end] pin]
  # only paths from a register clock pin to a register data pin
  if {[get_property $start_pin is_port] || [get_property $end_pin is_port]} {
    continue
  }
  set gates 0
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output"} {
      incr gates
    }
  }
  # the first output on the path is the starting register's Q
  incr gates -1
  if {$gates < 0} {
    set gates 0
  }
  # the libraries' unit of time is the picosecond
  set arrival [get_property [lindex $points end] arrival]
  set slack [get_property $path_end slack]
  puts $handle [format "%s\t%s\t%d\t%.1f\t%.1f" [get_full_name $start_pin] [get_full_name $end_pin] $gates $arrival $slack]
  incr written
}
close $handle
if {$written == 0} {
  puts "Error: depth_paths.tcl found no register-to-register path"
  exit 1
}
puts "depth_paths: $written register-to-register endpoints written to $::env(DEPTH_OUT)"
