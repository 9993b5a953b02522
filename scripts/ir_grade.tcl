source $::env(FLOW_DIR)/common.tcl

set out_dir $::env(OUT_DIR)
source [file join $out_dir inputs.tcl]

# the corner of the IR bar, routed block, its parasitics and the functional constraints
read_libraries $::env(CORNER)
read_db $::env(IN_DB)
read_spef $::env(SPEF)
read_sdc $::env(SDC)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# workload activity of the standard cells
read_vcd -scope $::env(VCD_SCOPE) {*}$::env(VCD_OPTIONS) $::env(VCD)
report_activity_annotation > [file join $out_dir activity.rpt]
report_power > [file join $out_dir power.rpt]

set summary [open [file join $out_dir summary.tsv] w]
puts $summary "clock_period_ps\t[get_property [get_clocks core_clk] period]"

# Every SRAM draws the grade's full-load power in place of its Liberty power.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    if {![info exists macro_mw($master)]} {
      error "no power is given for the macro $master"
    }
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$macro_mw($master) / 1000.0}]
    incr macros($master)
  }
}
foreach master [lsort [array names macros]] {
  puts $summary "macro\t$master\t$macros($master)\t$macro_mw($master)"
}

set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0

# The solver feeds a net at all of its pins. Each net's pins are therefore replaced by one pin whose shapes
# are the feed points. The solver drops a source that covers none of its nodes, which lie at the vias, so
# each feed shape runs along its strap from the point to the nearest via of the net. The strap between the
# block edge and that via (at most 2.6 um on this grid) is therefore left out of the drop.
proc feed_net {net_name points} {
  global block tech dbu
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "no net $net_name"
  }
  set straps {}
  set vias {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        lappend straps $wire
        continue
      }
      set via [$wire getTechVia]
      if {$via eq "NULL"} {
        set via [$wire getBlockVia]
      }
      lappend vias [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName] $wire]
    }
  }
  set shapes {}
  foreach point $points {
    lassign $point layer_name x_um y_um
    set x [expr {round($x_um * $dbu)}]
    set y [expr {round($y_um * $dbu)}]
    set under {}
    foreach wire $straps {
      if {[[$wire getTechLayer] getName] eq $layer_name && [$wire xMin] <= $x && $x <= [$wire xMax] \
          && [$wire yMin] <= $y && $y <= [$wire yMax]} {
        set under $wire
        break
      }
    }
    if {$under eq ""} {
      error "feed point $layer_name ($x_um, $y_um) lies on no strap of $net_name"
    }
    set side [expr {min([$under getDX], [$under getDY])}]
    set left [expr {min(max($x - $side / 2, [$under xMin]), [$under xMax] - $side)}]
    set low [expr {min(max($y - $side / 2, [$under yMin]), [$under yMax] - $side)}]
    set right [expr {$left + $side}]
    set high [expr {$low + $side}]
    set nearest {}
    foreach entry $vias {
      lassign $entry bottom top via
      if {$layer_name ni [list $bottom $top] || [$via xMax] < [$under xMin] || [$via xMin] > [$under xMax] \
          || [$via yMax] < [$under yMin] || [$via yMin] > [$under yMax]} {
        continue
      }
      set distance [expr {abs(([$via xMin] + [$via xMax]) / 2 - $x) + abs(([$via yMin] + [$via yMax]) / 2 - $y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $via]
      }
    }
    if {$nearest eq ""} {
      error "the strap under feed point $layer_name ($x_um, $y_um) has no via of $net_name"
    }
    set via [lindex $nearest 1]
    set left [expr {max(min($left, [$via xMin]), [$under xMin])}]
    set low [expr {max(min($low, [$via yMin]), [$under yMin])}]
    set right [expr {min(max($right, [$via xMax]), [$under xMax])}]
    set high [expr {min(max($high, [$via yMax]), [$under yMax])}]
    puts $::feed_table [join [list $net_name $layer_name $x_um $y_um [expr {[lindex $nearest 0] / double($dbu)}]] \t]
    lappend shapes [list [$under getTechLayer] $left $low $right $high]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
  set bterm [lindex [$net getBTerms] 0]
  if {$bterm eq ""} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach shape $shapes {
    odb::dbBox_create $bpin {*}$shape
  }
  $bpin setPlacementStatus FIRM
  return [llength $shapes]
}

set feed_table [open [file join $out_dir feed_points.tsv] w]
foreach net_name {VDD VSS} {
  set fed [feed_net $net_name $feed_points($net_name)]
  puts $summary "feed_points\t$net_name\t$fed"
}

foreach net_name {VDD VSS} {
  analyze_power_grid -net $net_name -voltage_file [file join $out_dir $net_name.voltage.csv]
}
close $feed_table
puts $summary "done\t1"
close $summary
