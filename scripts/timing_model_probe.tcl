source $::env(FLOW_DIR)/common.tcl

# port timing of the routed block at one corner, each port against its clock at the clock port
read_libraries $::env(PROBE_CORNER)
load_db
set ::clock_tree_built 1
read_sdc $::env(PROBE_SDC)
read_spef $::env(PROBE_SPEF)

set out [open $::env(PROBE_OUT) w]
foreach {direction port clock} $::env(PROBE_PORTS) {
  set period [get_property [get_clocks $clock] period]
  if {$direction eq "in"} {
    set late [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1]
    set early [find_timing_paths -from [get_ports $port] -path_delay min -group_path_count 1]
  } else {
    set late [find_timing_paths -to [get_ports $port] -path_delay max -group_path_count 1]
    set early [find_timing_paths -to [get_ports $port] -path_delay min -group_path_count 1]
  }
  if {[llength $late] == 0 || [llength $early] == 0} {
    puts $out "$direction $port $clock $period none none none none"
    continue
  }
  puts $out [list $direction $port $clock $period [get_property $late slack] [get_property $early slack] \
    [get_property $late arrival] [get_property $early arrival]]
}
close $out
