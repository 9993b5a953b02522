source $::env(FLOW_DIR)/common.tcl

read_libraries
load_db

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set faults {}

# constraints: every object query in the SDC must match something
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
set unmatched {}
foreach query $queries {
  rename $query sdc_$query
  proc $query {args} [string map [list QUERY $query] {
    set flags {}
    set patterns {}
    set quiet 0
    for {set i 0} {$i < [llength $args]} {incr i} {
      set arg [lindex $args $i]
      if {$arg in {-filter -of_objects -hsc}} {
        lappend flags $arg [lindex $args [incr i]]
      } elseif {$arg eq "-quiet"} {
        set quiet 1
      } elseif {[string match -* $arg]} {
        lappend flags $arg
      } else {
        lappend patterns $arg
      }
    }
    if {!$quiet} {
      foreach pattern [expr {[llength $patterns] ? [concat {*}$patterns] : [list {}]}] {
        set probe [expr {$pattern eq {} ? $flags : [concat $flags [list $pattern]]}]
        if {[llength [sdc_QUERY -quiet {*}$probe]] == 0} {
          lappend ::unmatched "QUERY $probe"
        }
      }
    }
    return [sdc_QUERY {*}$args]
  }]
}
load_constraints
foreach query $queries {
  rename $query {}
  rename sdc_$query $query
}
foreach query $unmatched {
  lappend faults "constraint matches nothing: $query"
}

set_routing_layers -signal M2-M7 -clock M4-M7

# constraints: no unconstrained endpoint
check_setup -verbose -unconstrained_endpoints > $report_dir/place_check_setup.rpt
set handle [open $report_dir/place_check_setup.rpt]
set setup_report [read $handle]
close $handle
# scan inputs are stitched after global placement, so their open SI pins are left to place_detail
set unconstrained 0
set heading 0
foreach line [split $setup_report "\n"] {
  if {[regexp {^\S} $line]} {
    set heading [regexp -nocase {unconstrained endpoint} $line]
    continue
  }
  if {!$heading || ![regexp {^\s+(\S+)\s*$} $line -> pin_name]} {
    continue
  }
  if {[regexp {^(.*)/SI$} $pin_name -> inst_name]} {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [regsub -all {([][])} $inst_name {\\\1}]]
    }
    if {$inst ne "NULL" && [[$inst findITerm SI] getNet] eq "NULL"} {
      continue
    }
  }
  incr unconstrained
  if {$unconstrained <= 20} {
    lappend faults "unconstrained endpoint $pin_name"
  }
}
if {$unconstrained > 20} {
  lappend faults "[expr {$unconstrained - 20}] more unconstrained endpoints (see place_check_setup.rpt)"
}

# macros: placed, inside the core rows' extent, clear of each other and of the keep-out
set die [$block getDieArea]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro [$inst getName] is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend faults "macro [$inst getName] lies outside the die"
  }
  foreach other $macro_boxes {
    lassign $other name x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      lappend faults "macro [$inst getName] overlaps $name"
    }
  }
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] < [$area xMax] && [$box xMax] > [$area xMin] && [$box yMin] < [$area yMax] && [$box yMax] > [$area yMin]} {
      lappend faults "macro [$inst getName] overlaps a placement blockage"
    }
  }
  lappend macro_boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# supplies: every supply pin on its net
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr open_supplies
        if {$open_supplies <= 20} {
          lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
      }
    }
  }
}
if {$open_supplies > 20} {
  lappend faults "[expr {$open_supplies - 20}] more supply pins unconnected"
}

if {[llength $faults] > 0} {
  foreach fault $faults {
    puts "ERROR: $fault"
  }
  error "[llength $faults] placement pre-checks failed"
}

# Input unit at the west end
# The sample word, the peak and the load side of the input unit (handshake, credit, queue head and the
# load port) stand in a region at the west edge beside the smp_data pins, with the logic that feeds
# them. The descriptor side serves the scheduler and stays free. Left free, the peak accumulator once
# went 230 um east toward the scheduler, and the path from the beat register through the compare
# carried that wire.
set west_patterns {smp_[a-z0-9_]+ peak_[a-z0-9_]+ done_[a-z0-9_]+ credit head_[a-z0-9_]+ load_[a-z0-9_]+}
set place_density 0.55

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]]}]
}

# logic that feeds the given cells, up to the registers and ports, inside one unit
proc fanin_logic {insts prefix} {
  set seen [dict create]
  foreach inst $insts {
    dict set seen [$inst getName] 1
  }
  set found {}
  set queue $insts
  while {[llength $queue] > 0} {
    set inst [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL"} {
        continue
      }
      foreach source [$net getITerms] {
        set driver [$source getInst]
        set name [$driver getName]
        if {![$source isOutputSignal] || [dict exists $seen $name] || ![string match $prefix* $name] || [is_register $driver]} {
          continue
        }
        dict set seen $name 1
        lappend found $driver
        lappend queue $driver
      }
    }
  }
  return $found
}

proc cell_area {insts} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

set macro_y {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend macro_y [expr {double([[$inst getBBox] yMin]) / $dbu}]
  }
}
set macro_y [tcl::mathfunc::min {*}$macro_y]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set sample_y {}
foreach bterm [$block getBTerms] {
  if {[string match smp_data* [$bterm getName]]} {
    set box [$bterm getBBox]
    lappend sample_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
}

# a square at the west edge, sized at the placement density, centred on the sample pins and kept
# 1 um under the macro row
set west_registers {}
foreach inst [$block getInsts] {
  if {[regexp "^u_in_unit\\.([join $west_patterns |])\\M" [$inst getName]] && [is_register $inst]} {
    lappend west_registers $inst
  }
}
foreach pattern $west_patterns {
  if {[llength [lsearch -all -regexp [lmap inst $west_registers {$inst getName}] "^u_in_unit\\.$pattern\\M"]] == 0} {
    error "no register u_in_unit.$pattern found"
  }
}
set west_cells [concat $west_registers [fanin_logic $west_registers u_in_unit.]]
set west_side [expr {sqrt([cell_area $west_cells] / $place_density)}]
set west_y [expr {([tcl::mathfunc::min {*}$sample_y] + [tcl::mathfunc::max {*}$sample_y] - $west_side) / 2.0}]
set west_y [tcl::mathfunc::min $west_y [expr {$macro_y - 1.0 - $west_side}]]
set west_y [tcl::mathfunc::max $west_y [expr {$core_ly + 1.0}]]
set west_x [expr {$core_lx + $west_side}]
set west_region [odb::dbRegion_create $block input_west]
odb::dbBox_create $west_region [expr {round($core_lx * $dbu)}] [expr {round($west_y * $dbu)}] \
  [expr {round($west_x * $dbu)}] [expr {round(($west_y + $west_side) * $dbu)}]
set west_group [odb::dbGroup_create $west_region input_west]
foreach inst $west_cells {
  $west_group addInst $inst
}
set report [open $report_dir/place_regions.rpt w]
puts $report [format "input_west %.3f %.3f %.3f %.3f registers %d logic %d area_um2 %.1f" $core_lx $west_y $west_x \
  [expr {$west_y + $west_side}] [llength $west_registers] [expr {[llength $west_cells] - [llength $west_registers]}] \
  [cell_area $west_cells]]
close $report

# channel mouths
# Every address, write data and enable pin of a data SRAM has a set multiplexer of its own. Left free,
# timing-driven placement drew these gates toward the compute loop, up to 200 um from their macro, and the
# pin wires were buffered back across the band. The logic that serves the two macros of a channel and
# nothing else (the multiplexers and their select flops) is found from the macro pins and held in a box
# at the channel's south end, so that the long wires start at registers.
set data_srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend data_srams [list [[$inst getBBox] xMin] $inst]
  }
}
set data_srams [lsort -integer -index 0 $data_srams]
set mouth_density 0.55
set mouth_overhang 5.0
set mouth_report [open $report_dir/place_mouths.rpt w]
for {set channel 0} {$channel < [llength $data_srams] / 2} {incr channel} {
  set west [lindex $data_srams [expr {2 * $channel}] 1]
  set east [lindex $data_srams [expr {2 * $channel + 1}] 1]
  set macros [list $west $east]

  # fan-in of the macro inputs whose every load lies in the mouth, up to the registers
  set members [dict create]
  set pending {}
  foreach macro $macros {
    foreach iterm [$macro getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk" && [$iterm getNet] ne "NULL"} {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver ne "NULL"} {
          lappend pending [$driver getInst]
        }
      }
    }
  }
  set grown 1
  while {$grown} {
    set grown 0
    set next {}
    foreach inst $pending {
      if {[dict exists $members [$inst getName]] || [[$inst getMaster] isBlock]} {
        continue
      }
      set served 1
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        set net [$iterm getNet]
        if {[llength [$net getBTerms]] > 0} {
          set served 0
          break
        }
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} {
            continue
          }
          set load_inst [$load getInst]
          if {!([dict exists $members [$load_inst getName]] || ($load_inst in $macros && [[$load getMTerm] getName] ne "clk"))} {
            set served 0
            break
          }
        }
        if {!$served} {
          break
        }
      }
      if {!$served} {
        lappend next $inst
        continue
      }
      dict set members [$inst getName] $inst
      set grown 1
      if {[regexp {^(DFF|SDF|ICG)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set driver [[$iterm getNet] getFirstOutput]
          if {$driver ne "NULL"} {
            lappend next [$driver getInst]
          }
        }
      }
    }
    set pending [lsort -unique $next]
  }

  # every address, write data and enable pin is driven from inside its mouth
  foreach macro $macros {
    foreach iterm [$macro getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
        continue
      }
      set driver NULL
      if {[$iterm getNet] ne "NULL"} {
        set driver [[$iterm getNet] getFirstOutput]
      }
      if {$driver eq "NULL" || ![dict exists $members [[$driver getInst] getName]]} {
        close $mouth_report
        error "[$macro getName]/[[$iterm getMTerm] getName] is driven from outside channel mouth $channel"
      }
    }
  }

  set area 0.0
  set registers 0
  dict for {name inst} $members {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[regexp {^(DFF|SDF)} [$master getName]]} {
      incr registers
    }
  }
  set mouth_lx [expr {double([[$west getBBox] xMax]) / $dbu - $mouth_overhang}]
  set mouth_ux [expr {double([[$east getBBox] xMin]) / $dbu + $mouth_overhang}]
  set mouth_uy [expr {double([[$west getBBox] yMin]) / $dbu}]
  set mouth_ly [expr {$mouth_uy - $area / $mouth_density / ($mouth_ux - $mouth_lx)}]
  set region [odb::dbRegion_create $block channel_mouth_$channel]
  odb::dbBox_create $region [expr {round($mouth_lx * $dbu)}] [expr {round($mouth_ly * $dbu)}] \
    [expr {round($mouth_ux * $dbu)}] [expr {round($mouth_uy * $dbu)}]
  set group [odb::dbGroup_create $region channel_mouth_$channel]
  dict for {name inst} $members {
    $group addInst $inst
  }
  puts $mouth_report [format "channel mouth %d: %d cells, %d of them registers, %.1f um2, box x %.2f to %.2f, y %.2f to %.2f" \
    $channel [dict size $members] $registers $area $mouth_lx $mouth_ux $mouth_ly $mouth_uy]
}
close $mouth_report

# timing-driven global placement; the logic band is filled to about the density above
global_placement -timing_driven -routability_driven -density $place_density

# The mouths guide global placement alone. Every buffer that repair inserts later joins the group of
# the cell it serves, and hold buffers filled a mouth until the ECO stage could not legalize it, so the
# groups are dissolved here and legalization keeps the cells where global placement left them.
foreach group [$block getGroups] {
  if {![string match channel_mouth_* [$group getName]]} {
    continue
  }
  set region [$group getRegion]
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

estimate_parasitics -placement
report_design_area > $report_dir/place_area.rpt
report_checks -path_delay max -group_path_count 5 -format end > $report_dir/place_timing.rpt
report_tns >> $report_dir/place_timing.rpt
report_wns >> $report_dir/place_timing.rpt

write_db $::env(OUT_DB)
