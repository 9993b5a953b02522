source $::env(FLOW_DIR)/common.tcl

# Hold repair names its cells hold<n>; a delay cell under another name is counted with them.
proc is_hold_cell {inst} {
  return [expr {[string match hold* [$inst getName]] || [string match HB* [[$inst getMaster] getName]]}]
}

# names alone, to tell the stage that added a cell
if {[info exists ::env(HOLD_LIST)]} {
  read_libraries
  load_db
  set handle [open $::env(HOLD_LIST) w]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_hold_cell $inst]} {
      puts $handle [$inst getName]
    }
  }
  close $handle
  exit
}

read_libraries {ss ff}
load_db
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
read_spef $::env(HOLD_SPEF)

set block [ord::get_db_block]
set out_path $::env(HOLD_OUT)
file mkdir [file dirname $out_path]

proc unit_of {name} {
  set name [string trimleft $name "\\"]
  if {[regexp {^(u_[A-Za-z0-9_]+)} $name -> unit]} {
    return $unit
  }
  return top
}

proc pin_parts {pin} {
  if {[get_property $pin is_port]} {
    return [list port [get_full_name $pin] {}]
  }
  set cell [get_cells -of_objects $pin]
  return [list [get_full_name $cell] [get_full_name $cell] [get_property $pin lib_pin_name]]
}

# leaf clock buffer and place of a register
proc clock_leaf {inst_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    return {}
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked] || [[$iterm getMTerm] getName] in {CLK clk}} {
      set net [$iterm getNet]
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          return [[$other getInst] getName]
        }
      }
      return [$net getName]
    }
  }
  return {}
}

proc inst_location {inst_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    return {0 0}
  }
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc path_class {start end} {
  lassign [pin_parts $start] start_kind start_inst start_pin
  lassign [pin_parts $end] end_kind end_inst end_pin
  set db [ord::get_db]
  if {$end_kind eq "port"} {
    return [list output_port $end_inst]
  }
  set end_master [[[ord::get_db_block] findInst $end_inst] getMaster]
  if {[$end_master isBlock]} {
    return [list macro_input [$end_master getName]/$end_pin]
  }
  if {$start_kind eq "port"} {
    regsub {\[\d+\]$} $start_inst {} port_name
    return [list input_port $port_name/$end_pin]
  }
  if {[[[[ord::get_db_block] findInst $start_inst] getMaster] isBlock]} {
    return [list macro_output [unit_of $end_inst]]
  }
  if {$end_pin eq "SI"} {
    return [list scan_shift [unit_of $end_inst]]
  }
  return [list functional "[unit_of $start_inst]>[unit_of $end_inst]/$end_pin"]
}

# Worst early path of one scene, taken apart: launch and capture clock latency, the
# reconvergence credit, the data delay from the launching clock pin, the part of it spent in
# hold cells, and the check (library hold time and uncertainty).
proc path_figures {path_end} {
  set capture [expr {[$path_end target_clk_delay] * 1e12}]
  set crpr [expr {[$path_end check_crpr] * 1e12}]
  set margin [expr {[$path_end margin] * 1e12}]
  set arrival [get_property $path_end arrival]
  set required [get_property $path_end required]
  set slack [get_property $path_end slack]
  set launch [expr {[$path_end clk_skew] * 1e12 + $required - $margin}]
  set hold_delay 0.0
  set previous {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set at [get_property $point arrival]
    if {![get_property $pin is_port] && $previous ne {}} {
      set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
      lassign $previous previous_pin previous_at
      if {$inst ne "NULL" && [is_hold_cell $inst] && [get_property $pin direction] eq "output"
          && ![get_property $previous_pin is_port]
          && [get_full_name [get_cells -of_objects $previous_pin]] eq [$inst getName]} {
        set hold_delay [expr {$hold_delay + $at - $previous_at}]
      }
    }
    set previous [list $pin $at]
  }
  set data [expr {$arrival - $launch}]
  set check [expr {$required - $capture - $crpr}]
  return [list $slack $launch $capture $crpr $data $hold_delay $check]
}

set scenes [lmap scene [sta::scenes] {$scene name}]
set columns {cell master start end class detail worst_scene}
foreach scene $scenes {
  lappend columns slack_$scene launch_$scene capture_$scene crpr_$scene data_$scene hold_cells_$scene check_$scene
}
lappend columns same_leaf distance_um

# pairs of start and end: of each hold cell's worst path, or those a list gives
set pairs {}
if {[info exists ::env(HOLD_PAIRS)]} {
  set handle [open $::env(HOLD_PAIRS)]
  gets $handle header
  set header [split $header ,]
  set cell_column [lsearch $header cell]
  set master_column [lsearch $header master]
  set start_column [lsearch $header start]
  set end_column [lsearch $header end]
  while {[gets $handle line] >= 0} {
    set fields [split $line ,]
    lappend pairs [list [lindex $fields $cell_column] [lindex $fields $master_column] \
      [lindex $fields $start_column] [lindex $fields $end_column]]
  }
  close $handle
} else {
  foreach inst [$block getInsts] {
    if {![is_hold_cell $inst]} {
      continue
    }
    set output {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
    set path_ends [find_timing_paths -through $output -path_delay min -group_path_count 1]
    if {[llength $path_ends] == 0} {
      error "hold cell [$inst getName] lies on no timed path"
    }
    set path_end [lindex $path_ends 0]
    lappend pairs [list [$inst getName] [[$inst getMaster] getName] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
}
puts "hold cells: [llength $pairs]"

set handle [open $out_path w]
puts $handle [join $columns ,]
set untimed 0
foreach pair $pairs {
  lassign $pair cell master start_name end_name
  set start [get_pins -quiet $start_name]
  if {$start eq ""} {
    set start [get_ports -quiet $start_name]
  }
  set end [get_pins -quiet $end_name]
  if {$end eq ""} {
    set end [get_ports -quiet $end_name]
  }
  if {$start eq "" || $end eq ""} {
    error "no pin $start_name or $end_name in this database"
  }
  lassign [path_class $start $end] class detail
  set row [list $cell $master $start_name $end_name $class $detail]
  set worst_scene {}
  set worst_slack 1e9
  set figures {}
  foreach scene $scenes {
    set path_ends [find_timing_paths -from $start -to $end -path_delay min -scenes $scene -group_path_count 1]
    if {[llength $path_ends] == 0} {
      incr untimed
      lappend figures {*}[lrepeat 7 {}]
      continue
    }
    set values [path_figures [lindex $path_ends 0]]
    if {[lindex $values 0] < $worst_slack} {
      set worst_slack [lindex $values 0]
      set worst_scene $scene
    }
    lappend figures {*}[lmap value $values {format %.2f $value}]
  }
  lappend row $worst_scene {*}$figures

  # scan neighbours: do they share a leaf of the tree, and how far apart do they stand
  set same_leaf {}
  set distance {}
  if {$class eq "scan_shift"} {
    set start_inst [lindex [pin_parts $start] 1]
    set end_inst [lindex [pin_parts $end] 1]
    set same_leaf [expr {[clock_leaf $start_inst] eq [clock_leaf $end_inst]}]
    lassign [inst_location $start_inst] x0 y0
    lassign [inst_location $end_inst] x1 y1
    set distance [format %.2f [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
  }
  lappend row $same_leaf $distance
  puts $handle [join $row ,]
}
close $handle
puts "wrote $out_path ([llength $pairs] rows, $untimed scene paths not found)"
if {$untimed > 0} {
  error "$untimed start and end pairs have no early path in some scene"
}
