# Static IR drop of one rail on a routed database with the instance powers of a sign-off power report, for
# judging a change of the grid before a layout run. Layer resistances come from the stack's RC set-up
# (per-um resistance at minimum width, cut resistance of the vias). SCALE lists layer=factor pairs that
# multiply a layer's resistance, and WIDEN_M5 (band or macro, with WIDEN_UM) rebuilds the M5 straps of
# one region of the rail at another width.
read_db $::env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# sheet resistances from the RC set-up
set rc [open $::env(SET_RC)]
while {[gets $rc line] >= 0} {
  if {[regexp {set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kohm_per_um]} {
    set layer [$tech findLayer $name]
    if {$layer ne "NULL"} {
      $layer setResistance [expr {$kohm_per_um * 1000.0 * [$layer getWidth] / [$tech getDbUnitsPerMicron]}]
    }
  } elseif {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kohm]} {
    set layer [$tech findLayer $name]
    if {$layer ne "NULL"} {
      $layer setResistance [expr {$kohm * 1000.0}]
    }
  }
}
close $rc
foreach pair [split [expr {[info exists ::env(SCALE)] ? $::env(SCALE) : ""}]] {
  if {$pair eq ""} continue
  lassign [split $pair =] name factor
  set layer [$tech findLayer $name]
  $layer setResistance [expr {[$layer getResistance] * $factor}]
}
foreach name {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6} {
  puts "resistance $name [format %.4g [[$tech findLayer $name] getResistance]]"
}

set_pdnsim_net_voltage -net VDD -voltage $::env(VOLTS)
set_pdnsim_net_voltage -net VSS -voltage 0

# instance powers, with the stated macro power added to each SRAM's own
set report [open $::env(POWERS)]
gets $report
set watts [dict create]
while {[gets $report line] >= 0} {
  lassign [split $line "\t"] name cell internal switching leakage total
  if {[string match fakeram* $cell]} {
    set total [expr {$total + $::env(MACRO_MW) / 1000.0}]
  }
  dict set watts $name $total
}
close $report
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $watts $name]} {
    psm::set_inst_power $inst [sta::cmd_scene] [dict get $watts $name]
  }
}

# M5 straps of one region at another width; the macro row starts 73 um above the die's south edge
if {[info exists ::env(WIDEN_M5)]} {
  set net [$block findNet $::env(NET)]
  set half [expr {round($::env(WIDEN_UM) * [$tech getDbUnitsPerMicron]) / 2}]
  set row_bottom [expr {round(73.0 * [$tech getDbUnitsPerMicron])}]
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
      set over_macros [expr {[$box yMin] >= $row_bottom}]
      if {($::env(WIDEN_M5) eq "macro") == $over_macros} {
        lappend boxes [list $swire $box]
      }
    }
  }
  foreach entry $boxes {
    lassign $entry swire box
    set layer [$box getTechLayer]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set low [$box yMin]
    set high [$box yMax]
    odb::dbSBox_destroy $box
    odb::dbSBox_create $swire $layer [expr {$centre - $half}] $low [expr {$centre + $half}] $high STRIPE
  }
  puts "M5 straps rebuilt: [llength $boxes] in $::env(WIDEN_M5)"
}

analyze_power_grid -net $::env(NET)
