source $::env(FLOW_DIR)/scan_cells.tcl

# Restitch the scan chains by clock leaf once the tree is built. Placement order put neighbours on
# different leaf buffers, and the skew between leaves (up to 30 ps at FF) against one clock-to-QN
# hop made most shift paths miss hold. Along each leaf's flops the launch and capture clocks are
# the same net, so only the step from one leaf to the next can still need a hold cell.

set leaf_block [ord::get_db_block]
set leaf_dbu [$leaf_block getDbUnitsPerMicron]

proc leaf_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc leaf_driver {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  error "clock net [$net getName] of [$inst getName] has no driver"
}

proc is_chain_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc chain_port {name index} {
  set bterm [[ord::get_db_block] findBTerm "${name}\[$index\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no connected port ${name}\[$index\]"
  }
  return $bterm
}

# net that feeds the first SI of a chain, through the port buffer if there is one
proc chain_head {index} {
  set net [[chain_port scan_in $index] getNet]
  for {set step 0} {$step < 8} {incr step} {
    set next NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" && [is_scan_flop [[$inst getMaster] getName]]} {
        return [list $net $inst]
      }
      if {[is_chain_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            set next [$output getNet]
          }
        }
      }
    }
    if {$next eq "NULL"} {
      break
    }
    set net $next
  }
  error "scan_in\[$index\] reaches no scan flop"
}

# the pin that reads the last QN of a chain: the port itself or the input of its buffers
proc chain_tail {index} {
  set reader [chain_port scan_out $index]
  set net [$reader getNet]
  for {set step 0} {$step < 8} {incr step} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    if {[is_scan_flop [[$driver getMaster] getName]]} {
      return $reader
    }
    if {![is_chain_buffer $driver]} {
      break
    }
    # A port buffer drives the functional loads of the last flop as well. They go back on the
    # buffer's input, so that moving the chain's end leaves them on their own flop.
    set input [[$driver findITerm A] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && $iterm ne $reader} {
        set_reader_net $iterm $input
      }
    }
    set reader [$driver findITerm A]
    set net $input
  }
  error "scan_out\[$index\] is read from no scan flop"
}

# take out buffers that drove SI pins alone
proc remove_dead_chain_cells {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return 0
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
    set driver [$iterm getInst]
  }
  if {$driver eq "NULL" || ![is_chain_buffer $driver] || [$driver isDoNotTouch]} {
    return 0
  }
  set input [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  return [expr {1 + [remove_dead_chain_cells $input]}]
}

# The nearest-neighbour walk leaves long jumps at its end. Reversing a stretch whenever that
# shortens the walk (2-opt, the first flop fixed, the last free) takes most of them out.
proc untangle {points} {
  set count [llength $points]
  set improved 1
  set passes 0
  while {$improved && [incr passes] <= 20} {
    set improved 0
    for {set first 1} {$first < $count - 1} {incr first} {
      for {set last [expr {$first + 1}]} {$last < $count} {incr last} {
        lassign [lindex $points [expr {$first - 1}]] - ax ay
        lassign [lindex $points $first] - bx by
        lassign [lindex $points $last] - cx cy
        set gain [expr {abs($ax - $bx) + abs($ay - $by) - abs($ax - $cx) - abs($ay - $cy)}]
        if {$last + 1 < $count} {
          lassign [lindex $points [expr {$last + 1}]] - dx dy
          set gain [expr {$gain + abs($cx - $dx) + abs($cy - $dy) - abs($bx - $dx) - abs($by - $dy)}]
        }
        if {$gain > 0} {
          set points [lreplace $points $first $last {*}[lreverse [lrange $points $first $last]]]
          set improved 1
        }
      }
    }
  }
  return $points
}

# Flops of one clock in leaf groups, the groups in columns of 40 um (about one leaf cluster),
# up one column and down the next; inside a group each flop is followed by its nearest neighbour.
proc leaf_order {insts} {
  global leaf_dbu
  set groups [dict create]
  foreach inst $insts {
    dict lappend groups [leaf_driver $inst] $inst
  }
  set column_width [expr {40 * $leaf_dbu}]
  set keyed {}
  dict for {leaf members} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members {
      lassign [leaf_centre $inst] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
    set column [expr {int($x / $column_width)}]
    lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $leaf]
  }
  set keyed [lsort -real -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]

  set order {}
  set last_x {}
  set last_y {}
  foreach item $keyed {
    set left [dict get $groups [lindex $item 2]]
    if {$last_x eq {}} {
      lassign [leaf_centre [lindex $left 0]] last_x last_y
    }
    set points {}
    while {[llength $left] > 0} {
      set best 0
      set best_distance {}
      set position 0
      foreach inst $left {
        lassign [leaf_centre $inst] x y
        set distance [expr {abs($x - $last_x) + abs($y - $last_y)}]
        if {$best_distance eq {} || $distance < $best_distance} {
          set best $position
          set best_distance $distance
        }
        incr position
      }
      set inst [lindex $left $best]
      set left [lreplace $left $best $best]
      lassign [leaf_centre $inst] last_x last_y
      lappend points [list $inst $last_x $last_y]
    }
    set points [untangle $points]
    foreach point $points {
      lappend order [lindex $point 0]
    }
    lassign [lrange [lindex $points end] 1 2] last_x last_y
  }
  return $order
}

proc mean_x_of {insts} {
  set sum 0.0
  foreach inst $insts {
    set sum [expr {$sum + [lindex [leaf_centre $inst] 0]}]
  }
  return [expr {$sum / [llength $insts]}]
}

proc port_centre_x {bterm} {
  set box [$bterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# the port buffers are dont_touch, which bars even a new input net
proc set_reader_net {reader net} {
  set held 0
  if {[string match *dbITerm* $reader] && [[$reader getInst] isDoNotTouch]} {
    set held 1
    [$reader getInst] setDoNotTouch 0
  }
  $reader disconnect
  if {$net ne "NULL"} {
    $reader connect $net
  }
  if {$held} {
    [$reader getInst] setDoNotTouch 1
  }
}
# chain ends as stitched after placement
set chain_count 16
set ring_flops [dict create]
foreach cell [all_registers -clock ring_clk -edge_triggered] {
  dict set ring_flops [[sta::sta_to_db_inst $cell] getName] 1
}
set core_ports {}
set ring_port {}
for {set index 0} {$index < $chain_count} {incr index} {
  lassign [chain_head $index] head_net head_flop
  set heads($index) $head_net
  set tails($index) [chain_tail $index]
  if {[dict exists $ring_flops [$head_flop getName]]} {
    lappend ring_port $index
  } else {
    lappend core_ports $index
  }
}
if {[llength $ring_port] != 1} {
  error "expected one chain on ring_clk, found [llength $ring_port]"
}

# unhook every SI
set core_insts {}
set ring_insts {}
set old_nets {}
foreach inst [$leaf_block getInsts] {
  if {![is_scan_flop [[$inst getMaster] getName]]} {
    continue
  }
  # a spare flop keeps its clock and scan pins on its cluster's tie net until a fix takes it
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net ne "NULL" && [string match spare_*_lo [$clock_net getName]]} {
    continue
  }
  if {[dict exists $ring_flops [$inst getName]]} {
    lappend ring_insts $inst
  } else {
    lappend core_insts $inst
  }
  set si [$inst findITerm SI]
  lappend old_nets [[$si getNet] getName]
  $si disconnect
}
foreach index [array names tails] {
  lappend old_nets [[$tails($index) getNet] getName]
  set_reader_net $tails($index) NULL
}

# cut the core order into balanced chains, matched to the ports by position
set core_order [leaf_order $core_insts]
set count [llength $core_order]
set core_chains [llength $core_ports]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  set members [lrange $core_order $first $last]
  lappend chains [list [mean_x_of $members] $members]
}
set chains [lsort -real -index 0 $chains]
set ports {}
foreach index $core_ports {
  lappend ports [list $index [expr {([port_centre_x [chain_port scan_in $index]] + [port_centre_x [chain_port scan_out $index]]) / 2.0}]]
}
set ports [lsort -real -index 1 $ports]
set stitched {}
foreach chain $chains port $ports {
  lappend stitched [list [lindex $port 0] [lindex $chain 1]]
}
lappend stitched [list [lindex $ring_port 0] [leaf_order $ring_insts]]

proc port_distance {inst bterm} {
  lassign [leaf_centre $inst] x y
  set box [$bterm getBBox]
  return [expr {abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2)}]
}

# Stitch each chain in the direction that brings both ends nearer their ports. The port paths
# have eleven periods in the layout constraints but one in mission mode at sign-off, so only
# their length keeps them short.
set leaf_report [open [file join $::env(REPORT_DIR) cts_scan_chains.rpt] w]
set leaf_steps 0
foreach entry $stitched {
  lassign $entry index flops
  set scan_in [chain_port scan_in $index]
  set scan_out [chain_port scan_out $index]
  set forward [expr {[port_distance [lindex $flops 0] $scan_in] + [port_distance [lindex $flops end] $scan_out]}]
  set backward [expr {[port_distance [lindex $flops end] $scan_in] + [port_distance [lindex $flops 0] $scan_out]}]
  if {$backward < $forward} {
    set flops [lreverse $flops]
  }
  set net $heads($index)
  set previous_leaf {}
  set steps 0
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set leaf [leaf_driver $inst]
    if {$previous_leaf ne {} && $leaf ne $previous_leaf} {
      incr steps
    }
    set previous_leaf $leaf
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $leaf_block "[$inst getName]_scan_q"]
      $qn connect $net
    }
  }
  set_reader_net $tails($index) $net
  incr leaf_steps $steps
  puts $leaf_report "chain $index length [llength $flops] leaf_steps $steps first [[lindex $flops 0] getName] last [[lindex $flops end] getName]"
}

set removed 0
foreach name [lsort -unique $old_nets] {
  set net [$leaf_block findNet $name]
  if {$net ne "NULL"} {
    incr removed [remove_dead_chain_cells $net]
  }
}
puts $leaf_report "steps between leaves $leaf_steps, buffers removed $removed"
close $leaf_report
puts "scan chains restitched by leaf: $leaf_steps steps between leaves, $removed buffers removed"
