source $::env(FLOW_DIR)/common.tcl

read_libraries
load_db

set block [ord::get_db_block]
set db [ord::get_db]
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set nets_file [file join $::env(BUILD_DIR) eco_nets.txt]
set removed_file [file join $::env(BUILD_DIR) eco_removed.txt]

# Names in the patch are as the netlist spells them; the database escapes the brackets of escaped names.
proc find_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc find_iterm {target} {
  set split [string last / $target]
  set inst [find_inst [string range $target 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} {
    error "no cell [string range $target 0 [expr {$split - 1}]] in the base"
  }
  set iterm [$inst findITerm [string range $target [expr {$split + 1}] end]]
  if {$iterm eq "NULL"} {
    error "no pin $target in the base"
  }
  return $iterm
}

proc net_of {ref} {
  global block patch_nets
  set kind [lindex [split $ref :] 0]
  set name [string range $ref [expr {[string length $kind] + 1}] end]
  switch $kind {
    net {
      if {![info exists patch_nets($name)]} {
        set patch_nets($name) [odb::dbNet_create $block $name]
        if {$patch_nets($name) eq "NULL"} {
          error "net $name is already in the base"
        }
      }
      return $patch_nets($name)
    }
    pin {
      set net [[find_iterm $name] getNet]
      if {$net eq "NULL"} {
        error "$name drives no net in the base"
      }
      return $net
    }
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "no port $name"
      }
      return [$bterm getNet]
    }
  }
  error "cannot read $ref"
}

# patch
set handle [open $::env(PATCH)]
set lines [split [read $handle] \n]
close $handle
set adds {}
set connects {}
set listed_removals {}
foreach line $lines {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  set fields [regexp -all -inline {\S+} $line]
  switch [lindex $fields 0] {
    add {lappend adds [lrange $fields 1 end]}
    connect {lappend connects [lrange $fields 1 end]}
    remove {lappend listed_removals [lindex $fields 1]}
    default {error "cannot read patch line: $line"}
  }
}

# new cells
set touched {}
set new_insts {}
set new_names {}
foreach entry $adds {
  set master [$db findMaster [lindex $entry 1]]
  if {$master eq "NULL"} {
    error "no master [lindex $entry 1]"
  }
  set inst [odb::dbInst_create $block $master [lindex $entry 0]]
  if {$inst eq "NULL"} {
    error "cell [lindex $entry 0] is already in the base"
  }
  lappend new_insts $inst
  dict set new_names [$inst getName] 1
  foreach connection [lrange $entry 2 end] {
    set equals [string first = $connection]
    set net [net_of [string range $connection [expr {$equals + 1}] end]]
    [$inst findITerm [string range $connection 0 [expr {$equals - 1}]]] connect $net
    dict set touched [$net getName] 1
  }
}

# endpoints move to their new nets
set sweep_nets {}
foreach entry $connects {
  lassign $entry target ref
  set net [net_of $ref]
  if {[string match port:* $target]} {
    set bterm [$block findBTerm [string range $target 5 end]]
    lappend sweep_nets [[$bterm getNet] getName]
    $bterm disconnect
    $bterm connect $net
  } else {
    set iterm [find_iterm $target]
    lappend sweep_nets [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect $net
  }
  dict set touched [$net getName] 1
}
foreach name $listed_removals {
  set inst [find_inst $name]
  if {$inst eq "NULL"} {
    error "cell $name of the patch is not in the base"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend sweep_nets [[$iterm getNet] getName]
    }
  }
}

# Sweep gates left without loads, back from the nets the endpoints left. Registers, clock gates,
# macros, taps, fill, decaps, clock tree cells, spares and tie cells always stay.
proc sweepable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isDoNotTouch]
      || [regexp {^(DFF|SDF|ICG|DHL|DLL|TAPCELL|FILLER|DECAP|TIE)} [$master getName]]
      || [string match -nocase *spare* [$inst getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

proc has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

set removed {}
while {[llength $sweep_nets] > 0} {
  set net [$block findNet [lindex $sweep_nets end]]
  set sweep_nets [lrange $sweep_nets 0 end-1]
  if {$net eq "NULL" || [has_loads $net]} {
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || ![sweepable $driver]} {
    continue
  }
  set dead 1
  set inputs {}
  foreach iterm [$driver getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {[has_loads $pin_net]} {
        set dead 0
      }
    } else {
      lappend inputs $pin_net
    }
  }
  if {!$dead} {
    continue
  }
  lappend removed [$driver getName]
  set outputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  foreach output $outputs {
    dict unset touched [$output getName]
    odb::dbNet_destroy $output
  }
  foreach input $inputs {
    dict set touched [$input getName] 1
    lappend sweep_nets [$input getName]
  }
}

# every cell the patch lists must have gone with the sweep
set kept {}
foreach name $listed_removals {
  if {[find_inst $name] ne "NULL"} {
    lappend kept $name
  }
}
if {[llength $kept] > 0} {
  error "[llength $kept] cells of the patch still have loads in the base, such as [lindex $kept 0]"
}

# Fillers are removed so that the new cells find free sites; the finish stage fills the rows again.
set fillers 0
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr fillers
  }
}

# Each new cell starts at the centre of the pins it connects to, new cells counted once they have
# a place, and is legalized from there with every other instance locked.
proc pin_centre {inst placed} {
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ne $inst && ([$other_inst isPlaced] || [dict exists $placed [$other_inst getName]])} {
        set box [$other_inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
      }
    }
  }
  return [list $count $x $y]
}

set placed {}
for {set round 0} {$round < 4} {incr round} {
  foreach inst $new_insts {
    lassign [pin_centre $inst $placed] count x y
    if {$count > 0} {
      $inst setLocation [expr {int($x / $count)}] [expr {int($y / $count)}]
      dict set placed [$inst getName] 1
    }
  }
}
if {[dict size $placed] != [llength $new_insts]} {
  error "[expr {[llength $new_insts] - [dict size $placed]}] new cells connect to nothing placed"
}

set starts {}
foreach inst $new_insts {
  dict set starts [$inst getName] [$inst getLocation]
}
set statuses {}
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend statuses $inst
  }
}
foreach inst $new_insts {
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $statuses {
  $inst setPlacementStatus PLACED
}
file delete $report_dir/patch_placement.rpt
check_placement -verbose -report_file_name $report_dir/patch_placement.rpt
if {[file exists $report_dir/patch_placement.rpt] && [file size $report_dir/patch_placement.rpt] > 0} {
  error "placement is not legal (patch_placement.rpt)"
}

set displacement 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst $new_insts {
  lassign [dict get $starts [$inst getName]] start_x start_y
  lassign [$inst getLocation] x y
  set displacement [expr {max($displacement, double(abs($x - $start_x) + abs($y - $start_y)) / $dbu)}]
}

# nets for the route stage, removed cells for the sign-off except list
set handle [open $nets_file w]
foreach name [lsort [dict keys $touched]] {
  puts $handle $name
}
close $handle
set handle [open $removed_file w]
foreach name [lsort $removed] {
  puts $handle $name
}
close $handle

set report [open $report_dir/patch_summary.rpt w]
puts $report "cells_added [llength $new_insts]"
puts $report "cells_removed [llength $removed]"
puts $report "cells_removed_beyond_patch [expr {[llength $removed] - [llength $listed_removals]}]"
puts $report "endpoints_moved [llength $connects]"
puts $report "nets_touched [dict size $touched]"
puts $report "fillers_removed $fillers"
puts $report "largest_legalization_move_um [format %.2f $displacement]"
close $report

write_db $::env(OUT_DB)
