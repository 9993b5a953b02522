source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/../scripts/clock_report.tcl

read_libraries {ss ff}
load_db
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
read_spef $::env(BUDGET_SPEF)

# worst slack of the paths into or out of a set of pins at a corner
proc worst_slack {pins corner delay direction} {
  if {$direction eq "to"} {
    set paths [find_timing_paths -to $pins -corner $corner -path_delay $delay -group_path_count 1]
  } else {
    set paths [find_timing_paths -from $pins -corner $corner -path_delay $delay -group_path_count 1]
  }
  set worst {}
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq {} || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq {} ? "none" : [format %.1f $worst]}]
}

set out [open $::env(BUDGET_OUT) w]
puts $out "macro lead_ss_ps lead_ff_ps input_setup_ss_ps input_hold_ff_ps read_setup_ss_ps read_hold_ff_ps"
foreach corner {ss ff} {
  set mean($corner) [register_mean_latency core_clk $corner]
}
foreach inst [get_cells -hierarchical *u_macro] {
  set name [get_full_name $inst]
  set clock_pin [get_pins $name/clk]
  set inputs {}
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ne "clk"} {
      lappend inputs $pin
    }
  }
  set leads {}
  foreach corner {ss ff} {
    lappend leads [format %.1f [expr {$mean($corner) - [clock_latency_of $clock_pin $corner core_clk]}]]
  }
  puts $out [format "%s %s %s %s %s %s %s" $name {*}$leads \
    [worst_slack $inputs ss max to] [worst_slack $inputs ff min to] \
    [worst_slack $clock_pin ss max from] [worst_slack $clock_pin ff min from]]
}
close $out
