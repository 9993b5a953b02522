source $::env(FLOW_DIR)/common.tcl

read_libraries
load_db

set start_time [clock milliseconds]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

if {[llength [get_cells -quiet spare_*]] > 0} {
  error "the database already holds spare cells"
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    error "[$inst getName] is not placed"
  }
}

# A routed database is filled. Its fillers are removed so that the spares find free sites, and the
# finish stage fills the rows again.
set fillers_removed 0
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr fillers_removed
  }
}

# cluster contents: master, kind, count, tie
# NOR2 inputs go high and all others low, where NAND2 and NOR2 leak half as much as in the other
# state or less, and every cluster has a constant of each value for a fix to take.
set cluster_cells {
  SDFHx1_ASAP7_75t_R  sdfh  1 lo
  XOR2x2_ASAP7_75t_R  xor2  1 lo
  AO22x1_ASAP7_75t_R  ao22  2 lo
  NAND2x1_ASAP7_75t_R nand2 2 lo
  NOR2x1_ASAP7_75t_R  nor2  1 hi
  INVx2_ASAP7_75t_R   inv   2 lo
}
set tie_masters {lo TIELOx1_ASAP7_75t_R hi TIEHIx1_ASAP7_75t_R}
set kinds {}
foreach {master kind count side} $cluster_cells {
  if {[[ord::get_db] findMaster $master] eq "NULL"} {
    error "no master $master"
  }
  lappend kinds $kind
}

# region grid
set columns 8
set tiers 4
set extra_clusters 5
set core [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]
set region_width [expr {double([$core xMax] - $core_x) / $columns}]
set region_height [expr {double([$core yMax] - $core_y) / $tiers}]

proc region_of {x y} {
  global core_x core_y region_width region_height columns tiers
  set column [expr {min($columns - 1, max(0, int(($x - $core_x) / $region_width)))}]
  set tier [expr {min($tiers - 1, max(0, int(($y - $core_y) / $region_height)))}]
  return [list $column $tier]
}

proc region_name {region} {
  return "c[lindex $region 0]r[lindex $region 1]"
}

# rows by height
set row_height 0
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_at [$box yMin] $row
  set row_height [expr {max($row_height, [$box yMax] - [$box yMin])}]
}
set row_ys [lsort -integer [dict keys $rows_at]]

proc occupy {kind x0 y0 x1 y1} {
  global occupied row_ys row_height
  foreach y $row_ys {
    if {$y + $row_height > $y0 && $y < $y1} {
      lappend occupied($kind,$y) [list $x0 $x1]
    }
  }
}

# occupied stretches of every row: macros, hard blockages and placement regions close rows,
# cells and decaps take sites
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[string match DECAP* [[$inst getMaster] getName]]} {
    lappend occupied(decaps,[$box yMin]) [list [$box xMin] [$box xMax]]
    lappend decaps_at([$box yMin]) [list [$box xMin] [$box xMax] $inst]
  } elseif {[$box yMax] - [$box yMin] <= $row_height} {
    lappend occupied(cells,[$box yMin]) [list [$box xMin] [$box xMax]]
  } else {
    occupy closed [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    occupy closed [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    occupy closed [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# stretches on the site grid that none of the kinds takes, cut at the region borders
proc stretches {kinds} {
  global occupied row_ys rows_at row_height core_x region_width columns
  set found {}
  foreach y $row_ys {
    set spans {}
    foreach kind $kinds {
      if {[info exists occupied($kind,$y)]} {
        lappend spans {*}$occupied($kind,$y)
      }
    }
    set spans [lsort -integer -index 0 $spans]
    foreach row [dict get $rows_at $y] {
      set site_width [[$row getSite] getWidth]
      set row_x0 [lindex [$row getOrigin] 0]
      set row_x1 [expr {$row_x0 + [$row getSiteCount] * $site_width}]
      set orient [$row getOrient]
      set cursor $row_x0
      foreach span [concat $spans [list [list $row_x1 $row_x1]]] {
        lassign $span span_x0 span_x1
        set free_x1 [expr {min($span_x0, $row_x1)}]
        set piece_x0 $cursor
        while {$piece_x0 < $free_x1} {
          set region [region_of $piece_x0 [expr {$y + $row_height / 2}]]
          set border [expr {$core_x + int(ceil(([lindex $region 0] + 1) * $region_width))}]
          set piece_x1 [expr {[lindex $region 0] == $columns - 1 ? $free_x1 : min($free_x1, $border)}]
          set lo [expr {$row_x0 + int(ceil(double($piece_x0 - $row_x0) / $site_width)) * $site_width}]
          set hi [expr {$row_x0 + int(floor(double($piece_x1 - $row_x0) / $site_width)) * $site_width}]
          if {$hi - $lo >= 3 * $site_width} {
            dict lappend found [region_name $region] [list $y $lo $hi $orient $site_width]
          }
          set piece_x0 $piece_x1
        }
        set cursor [expr {max($cursor, $span_x1)}]
      }
    }
  }
  return $found
}
set open_rows [stretches closed]
set free_rows [stretches {closed cells decaps}]
set undecapped_rows [stretches {closed cells}]

# Every region whose rows cover at least a sixth of it takes one cluster at the middle of its rows.
set region_area [expr {$region_width * $region_height}]
set regions {}
set anchors {}
foreach name [lsort [dict keys $open_rows]] {
  set row_area 0.0
  set sum_x 0.0
  set sum_y 0.0
  foreach stretch [dict get $open_rows $name] {
    lassign $stretch y lo hi
    set area [expr {double($hi - $lo) * $row_height}]
    set row_area [expr {$row_area + $area}]
    set sum_x [expr {$sum_x + $area * ($lo + $hi) / 2.0}]
    set sum_y [expr {$sum_y + $area * ($y + $row_height / 2.0)}]
  }
  if {$row_area < $region_area / 6.0} {
    puts "spares: region $name skipped, rows over [format %.0f [expr {$row_area / $dbu / $dbu}]] um2"
    continue
  }
  set gaps($name) {}
  if {[dict exists $free_rows $name]} {
    set gaps($name) [dict get $free_rows $name]
  }
  set decap_gaps($name) [dict get $undecapped_rows $name]
  dict set regions $name control_registers 0
  lappend anchors [list $name [expr {$sum_x / $row_area}] [expr {$sum_y / $row_area}]]
}

# control registers, gathered in bins of 5 um
set control_units {u_ring_node u_sched u_in_unit u_out_unit u_addr_gen}
set control_pattern "^([join $control_units |])\\."
set bin_size [expr {5 * $dbu}]
set weights {}
foreach cell [all_registers -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {![regexp $control_pattern [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict incr weights [list [expr {$x / $bin_size}] [expr {$y / $bin_size}]]
  set name [region_name [region_of $x $y]]
  if {[dict exists $regions $name]} {
    dict set regions $name control_registers [expr {[dict get $regions $name control_registers] + 1}]
  }
}
if {[dict size $weights] == 0} {
  error "no register of $control_units found"
}
set points {}
dict for {key weight} $weights {
  set x [expr {([lindex $key 0] + 0.5) * $bin_size}]
  set y [expr {([lindex $key 1] + 0.5) * $bin_size}]
  set distance Inf
  foreach anchor $anchors {
    set distance [expr {min($distance, abs($x - [lindex $anchor 1]) + abs($y - [lindex $anchor 2]))}]
  }
  lappend points [list $x $y $weight $distance]
}

# The extra clusters go, one at a time, to the bin of control registers where a cluster most
# shortens the way from those registers to their nearest cluster.
for {set extra 0} {$extra < $extra_clusters} {incr extra} {
  set best {}
  set best_gain 0.0
  foreach candidate $points {
    lassign $candidate x y
    if {![info exists gaps([region_name [region_of $x $y]])]} {
      continue
    }
    set gain 0.0
    foreach point $points {
      lassign $point point_x point_y weight distance
      set shorter [expr {$distance - abs($point_x - $x) - abs($point_y - $y)}]
      if {$shorter > 0} {
        set gain [expr {$gain + $weight * $shorter}]
      }
    }
    if {$gain > $best_gain} {
      set best_gain $gain
      set best [list $x $y]
    }
  }
  if {$best eq {}} {
    break
  }
  lassign $best x y
  lappend anchors [list [region_name [region_of $x $y]] $x $y]
  set points [lmap point $points {
    lassign $point point_x point_y weight distance
    list $point_x $point_y $weight [expr {min($distance, abs($point_x - $x) + abs($point_y - $y))}]
  }]
}

# nearest place to the anchor in a list of stretches that takes the whole cell
proc nearest {stretches width anchor_x anchor_y} {
  global row_height
  set best {}
  set best_cost Inf
  foreach stretch $stretches {
    lassign $stretch y lo hi orient site_width
    if {$hi - $lo >= $width} {
      set x [expr {$lo + round(($anchor_x - $width / 2.0 - $lo) / $site_width) * $site_width}]
      set x [expr {min(max($x, $lo), $lo + (($hi - $lo - $width) / $site_width) * $site_width)}]
      set cost [expr {abs($x + $width / 2.0 - $anchor_x) + abs($y + $row_height / 2.0 - $anchor_y)}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $cost $x $y $orient]
      }
    }
  }
  return $best
}

proc cut {stretches y x0 x1} {
  set kept {}
  foreach stretch $stretches {
    lassign $stretch row_y lo hi orient site_width
    if {$row_y != $y || $hi <= $x0 || $lo >= $x1} {
      lappend kept $stretch
      continue
    }
    if {$x0 - $lo >= 3 * $site_width} {
      lappend kept [list $row_y $lo $x0 $orient $site_width]
    }
    if {$hi - $x1 >= 3 * $site_width} {
      lappend kept [list $row_y $x1 $hi $orient $site_width]
    }
  }
  return $kept
}

# The route stage fills up to 30% of the free sites with decaps where the static drop is largest,
# and leaves some regions of the routed database without a free stretch as wide as a flop. A cell
# that finds no free site within 5 um of its anchor takes decap sites, and those decaps go.
set decap_reach [expr {5 * $dbu}]
set decaps_removed 0
set decap_sites_removed 0
proc take_site {name width anchor_x anchor_y} {
  global gaps decap_gaps decaps_at decap_reach decaps_removed decap_sites_removed farthest
  set best [nearest $gaps($name) $width $anchor_x $anchor_y]
  if {$best eq {} || [lindex $best 0] > $decap_reach} {
    set over_decaps [nearest $decap_gaps($name) $width $anchor_x $anchor_y]
    if {$over_decaps ne {} && ($best eq {} || [lindex $over_decaps 0] < [lindex $best 0])} {
      set best $over_decaps
    }
  }
  if {$best eq {}} {
    error "region $name has no free site [expr {$width}] wide"
  }
  lassign $best cost x y orient
  set x1 [expr {$x + $width}]
  set farthest [expr {max($farthest, $cost)}]
  set gaps($name) [cut $gaps($name) $y $x $x1]
  set decap_gaps($name) [cut $decap_gaps($name) $y $x $x1]
  if {[info exists decaps_at($y)]} {
    set kept {}
    foreach decap $decaps_at($y) {
      lassign $decap lo hi inst
      if {$hi <= $x || $lo >= $x1} {
        lappend kept $decap
      } else {
        incr decap_sites_removed [expr {($hi - $lo) / [[[$inst getMaster] getSite] getWidth]}]
        odb::dbInst_destroy $inst
        incr decaps_removed
      }
    }
    set decaps_at($y) $kept
  }
  return [list $x $y $orient]
}

proc add_cell {master_name name x y orient} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master_name] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# clusters, widest cells first; ties sit among their loads
set farthest 0.0
set cluster 0
set spares {}
set logic_spares {}
set tie_cells {}
set region_counts {}
foreach anchor $anchors {
  lassign $anchor name anchor_x anchor_y
  dict incr region_counts "$name clusters"
  set prefix spare_${name}_[expr {[dict get $region_counts "$name clusters"] - 1}]
  foreach {side master_name} $tie_masters {
    set tie_net($side) [odb::dbNet_create $block ${prefix}_$side]
  }
  foreach {master_name kind count side} $cluster_cells {
    set width [[[ord::get_db] findMaster $master_name] getWidth]
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [add_cell $master_name ${prefix}_${kind}_$copy {*}[take_site $name $width $anchor_x $anchor_y]]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
          $iterm connect $tie_net($side)
        }
      }
      lappend spares $inst
      if {$kind ne "sdfh"} {
        lappend logic_spares $inst
      }
      dict incr region_counts "$name $kind"
    }
  }
  foreach {side master_name} $tie_masters {
    set width [[[ord::get_db] findMaster $master_name] getWidth]
    set inst [add_cell $master_name ${prefix}_tie$side {*}[take_site $name $width $anchor_x $anchor_y]]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        $iterm connect $tie_net($side)
      }
    }
    lappend tie_cells $inst
    dict incr region_counts "$name tie"
  }
  incr cluster
}
global_connect

# Repair must neither remove nor resize a spare. The flops stay free, since the clock tree
# builder stops at a dont_touch instance; their clock pin is tied low instead.
set_dont_touch [get_cells [lmap inst [concat $logic_spares $tie_cells] {$inst getName}]]

# legalize the new cells alone
set new_cells [concat $spares $tie_cells]
foreach inst $new_cells {
  set new_cell([$inst getName]) [$inst getLocation]
}
set held {}
foreach inst [$block getInsts] {
  if {![info exists new_cell([$inst getName])]} {
    lappend held $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach {inst status} $held {
  $inst setPlacementStatus $status
}
set moved 0
foreach inst $new_cells {
  if {[$inst getLocation] ne $new_cell([$inst getName])} {
    incr moved
  }
}
check_placement -verbose -report_file_name $report_dir/spares_legality.rpt

# report
set report [open $report_dir/spares.rpt w]
puts $report "fillers_removed $fillers_removed"
puts $report "decaps_removed $decaps_removed sites $decap_sites_removed"
puts $report [format "grid %d x %d regions of %.2f x %.2f um, %d extra clusters" $columns $tiers \
  [expr {$region_width / $dbu}] [expr {$region_height / $dbu}] $extra_clusters]
puts $report "region control_registers clusters [join $kinds " "] tie"
dict for {name region} $regions {
  set line [list $name [dict get $region control_registers]]
  foreach column [concat clusters $kinds tie] {
    lappend line [expr {[dict exists $region_counts "$name $column"] ? [dict get $region_counts "$name $column"] : 0}]
  }
  puts $report [join $line " "]
}
foreach {master kind count side} $cluster_cells {
  puts $report "kind $kind $master [expr {$count * $cluster}] tied_$side"
}
puts $report "clusters $cluster spares [llength $spares] ties [llength $tie_cells]"
puts $report "dont_touch [llength [lsearch -all [lmap inst $new_cells {$inst isDoNotTouch}] 1]] of [llength $new_cells]"
puts $report [format "farthest_from_anchor_um %.2f" [expr {$farthest / $dbu}]]
puts $report "moved_by_legalizer $moved"
puts $report "check_placement pass"
puts $report [format "seconds %.1f" [expr {([clock milliseconds] - $start_time) / 1000.0}]]
close $report

write_db $::env(OUT_DB)
