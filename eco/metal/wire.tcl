source $::env(FLOW_DIR)/common.tcl

read_libraries
load_db

set block [ord::get_db_block]
set db [ord::get_db]
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# Names in the patch are as the netlist spells them; the database escapes the brackets of escaped names.
proc find_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "no cell $name in the base"
  }
  return $inst
}

proc find_iterm {target} {
  set split [string last / $target]
  set inst [find_inst [string range $target 0 [expr {$split - 1}]]]
  set iterm [$inst findITerm [string range $target [expr {$split + 1}] end]]
  if {$iterm eq "NULL"} {
    error "no pin $target in the base"
  }
  return $iterm
}

# a reference names a net of the base as it is before the patch, or a net that the patch makes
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
        error "pin $name is on no net in the base"
      }
      return $net
    }
    tie {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "no tie net $name in the base"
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

# patch lines
set handle [open $::env(PATCH)]
set lines [split [read $handle] \n]
close $handle
set uses {}
set connects {}
foreach line $lines {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  set fields [regexp -all -inline {\S+} $line]
  switch [lindex $fields 0] {
    use {lappend uses [lrange $fields 1 end]}
    connect {lappend connects [lrange $fields 1 end]}
    owner {}
    holds {}
    renamed {}
    default {error "cannot read patch line: $line"}
  }
}

# Every reference is resolved on the base before the first connection changes, and every spare must
# still be unused: each input on its cluster's tie net and the output on none.
set changes {}
foreach entry $uses {
  lassign $entry name master_name
  set inst [find_inst $name]
  if {[[$inst getMaster] getName] ne $master_name} {
    error "$name is a [[$inst getMaster] getName], not a $master_name"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        error "spare $name drives [$net getName] already"
      }
    } elseif {$net eq "NULL" || ![string match spare_*_lo [$net getName]] && ![string match spare_*_hi [$net getName]]} {
      error "spare pin $name/[[$iterm getMTerm] getName] is not on a tie net"
    }
  }
  foreach connection [lrange $entry 2 end] {
    set equals [string first = $connection]
    set pin [string range $connection 0 [expr {$equals - 1}]]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "no pin $pin on $name"
    }
    lappend changes [list $iterm [net_of [string range $connection [expr {$equals + 1}] end]] "$name/$pin"]
  }
}
foreach entry $connects {
  lassign $entry target ref
  lappend changes [list [find_iterm $target] [net_of $ref] $target]
}

# The unused spares are dont_touch, which also bars their pins from changing. It is lifted for the
# connections and put back on, so that no later step resizes or moves a used spare either.
set held {}
foreach change $changes {
  set inst [[lindex $change 0] getInst]
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    dict set held [$inst getName] $inst
  }
}

# connections
set touched {}
set untied 0
set report [open $report_dir/metal_wire.rpt w]
foreach change $changes {
  lassign $change iterm net label
  set old [$iterm getNet]
  if {$old eq $net} {
    puts $report "$label [$net getName] kept"
    continue
  }
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
    if {[string match spare_*_lo [$old getName]] || [string match spare_*_hi [$old getName]]} {
      incr untied
    }
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched [$net getName] 1
  puts $report "$label [expr {$old eq "NULL" ? "-" : [$old getName]}] -> [$net getName]"
}
close $report
foreach inst [dict values $held] {
  $inst setDoNotTouch 1
}

# no net may be left without a driver or without loads, ties excepted
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers != 1 || ($loads == 0 && ![string match spare_*_lo $name] && ![string match spare_*_hi $name])} {
    error "net $name has $drivers drivers and $loads loads after the patch"
  }
}

set handle [open [file join $::env(BUILD_DIR) metal_nets.txt] w]
puts $handle [join [lsort [dict keys $touched]] \n]
close $handle
puts "metal wire: [llength $changes] pins connected, $untied taken off tie nets, [dict size $touched] nets touched"

write_db $::env(OUT_DB)
