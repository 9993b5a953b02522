# latency midway between early and late arrival, as sign-off takes it
proc clock_latency_of {pin scene clock} {
  with_output_to_variable text {report_arrival -scene $scene -digits 6 $pin}
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return {}
  }
  return [expr {($early + $late) / 2.0}]
}

proc register_mean_latency {clock scene} {
  set values {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[[[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]] isBlock]} {
      continue
    }
    set latency [clock_latency_of $pin $scene $clock]
    if {$latency ne {}} {
      lappend values $latency
    }
  }
  if {[llength $values] == 0} {
    error "no register of $clock has a clock arrival at $scene"
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc latency_summary {values} {
  set count [llength $values]
  if {$count == 0} {
    return "count 0"
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  return [format "count %d min %.1f mean %.1f max %.1f skew %.1f" $count $low $mean $high [expr {$high - $low}]]
}

# Port registers are those that a data port's path starts or ends at; scan and reset ports are
# left out, since sign-off holds them by case analysis or exceptions.
proc clock_report {path {clocks {core_clk ring_clk}}} {
  set out [open $path w]
  set port_cells {}
  set data_inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![regexp {^(scan_|core_rst_n|ring_rst_n)} [get_full_name $port]]} {
      lappend data_inputs $port
    }
  }
  set data_outputs {}
  foreach port [all_outputs] {
    if {![string match scan_* [get_full_name $port]]} {
      lappend data_outputs $port
    }
  }
  set ends [concat [get_fanout -from $data_inputs -endpoints_only -flat] \
    [get_fanin -to $data_outputs -startpoints_only -flat]]
  foreach pin $ends {
    if {[get_property $pin is_port]} {
      continue
    }
    dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
  }
  foreach clock $clocks {
    set registers {}
    set macros {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      set cell [get_cells -of_objects $pin]
      if {[[[ord::get_db] findMaster [get_property $cell ref_name]] isBlock]} {
        lappend macros $pin
      } else {
        lappend registers $pin
      }
    }
    foreach scene [sta::scenes] {
      set corner [$scene name]
      set all {}
      set ports {}
      foreach pin $registers {
        set latency [clock_latency_of $pin $corner $clock]
        if {$latency eq {}} {
          continue
        }
        lappend all $latency
        if {[dict exists $port_cells [get_full_name [get_cells -of_objects $pin]]]} {
          lappend ports $latency
        }
      }
      puts $out "$clock $corner registers [latency_summary $all]"
      if {[llength $all] == 0} {
        continue
      }
      set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
      if {[llength $ports] > 0} {
        set spread [tcl::mathfunc::max {*}[lmap value $ports {expr {abs($value - $mean)}}]]
        puts $out [format "%s %s port_registers count %d farthest_from_mean %.1f" $clock $corner [llength $ports] $spread]
      }
      foreach pin $macros {
        set latency [clock_latency_of $pin $corner $clock]
        if {$latency ne {}} {
          puts $out [format "%s %s macro %s latency %.1f from_mean %+.1f" $clock $corner [get_full_name $pin] $latency [expr {$latency - $mean}]]
        }
      }
    }
  }
  close $out
}
