source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scan_cells.tcl

read_libraries
load_db

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# clock root of a register: walk back through buffers, inverters and clock gates to a port
proc clock_root {net} {
  global root_cache
  set start $net
  set visited 0
  while {$net ne "NULL" && [incr visited] < 64} {
    if {[info exists root_cache($net)]} {
      set root_cache($start) $root_cache($net)
      return $root_cache($net)
    }
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      set root_cache($start) [[lindex $bterms 0] getName]
      return $root_cache($start)
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set master_name [[$driver getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  error "cannot trace the clock of net [$start getName] to a port"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# collect the scan flops by clock root
set domains [dict create]
foreach inst [$block getInsts] {
  if {![is_scan_flop [[$inst getMaster] getName]]} {
    continue
  }
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    error "[$inst getName] is already stitched"
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  lassign [centre $inst] x y
  dict lappend domains $root [list $inst $x $y]
}
puts "scan flops by clock: [dict map {root flops} $domains {llength $flops}]"
if {![dict exists $domains core_clk] || ![dict exists $domains ring_clk] || [dict size $domains] != 2} {
  error "expected scan flops on core_clk and ring_clk alone, found [dict keys $domains]"
}

# Order registers column by column, up one column and down the next, so that a chain
# is a compact band of columns and its neighbours on the chain stand close together.
set column_width [expr {round(4.32 * $dbu)}]
proc serpentine {flops} {
  global column_width
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set column [expr {$x / $column_width}]
    set along [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $along $inst]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  set order {}
  foreach item $keyed {
    lappend order [lindex $item 2]
  }
  return $order
}

# fifteen balanced core chains and one ring chain
set core_chains 15
set core_order [serpentine [dict get $domains core_clk]]
set count [llength $core_order]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  lappend chains [list core_clk [lrange $core_order $first $last]]
}
lappend chains [list ring_clk [serpentine [dict get $domains ring_clk]]]

# Chain 15 is the ring chain. The core chains take ports 0 to 14 in order of x position.
proc mean_x {insts} {
  set sum 0.0
  foreach inst $insts {
    set sum [expr {$sum + [lindex [centre $inst] 0]}]
  }
  return [expr {$sum / [llength $insts]}]
}
proc port_term {name index} {
  set bterm [[ord::get_db_block] findBTerm "${name}\[$index\]"]
  if {$bterm eq "NULL"} {
    error "no port ${name}\[$index\]"
  }
  return $bterm
}
proc port_x {bterm} {
  set box [$bterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}
set ports {}
for {set index 0} {$index < $core_chains} {incr index} {
  lappend ports [list $index [expr {([port_x [port_term scan_in $index]] + [port_x [port_term scan_out $index]]) / 2.0}]]
}
set ports [lsort -real -index 1 $ports]
set placed_chains {}
foreach chain [lrange $chains 0 end-1] {
  lappend placed_chains [list [mean_x [lindex $chain 1]] {*}$chain]
}
set placed_chains [lsort -real -index 0 $placed_chains]
lappend placed_chains [list 0 {*}[lindex $chains end]]
lappend ports [list $core_chains 0]

# take out a tie-off and its buffers once nothing reads them
proc remove_dead {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      return
    }
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dead $input
    }
  }
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

set report [open $report_dir/scan_chains.rpt w]
foreach placed $placed_chains port $ports {
  lassign $placed position clock flops
  set index [lindex $port 0]
  set scan_in [port_term scan_in $index]
  set scan_out [port_term scan_out $index]

  # start at the end nearer the chain's input port
  set in_x [port_x $scan_in]
  set head [lindex [centre [lindex $flops 0]] 0]
  set tail [lindex [centre [lindex $flops end]] 0]
  if {abs($tail - $in_x) < abs($head - $in_x)} {
    set flops [lreverse $flops]
  }

  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$index"]
    $scan_in connect $net
  }
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
  }

  # the output port leaves its tie-off for the last register of the chain
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  remove_dead $old
  puts $report "chain $index clock $clock length [llength $flops] first [[lindex $flops 0] getName] last [[lindex $flops end] getName]"
}
close $report

write_db $::env(OUT_DB)
