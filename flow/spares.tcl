source $::env(FLOW_DIR)/common.tcl

read_libraries
load_db

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# The spares go in before the route stage lays its decaps, so that none of them takes a decap site.
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]]} {
    error "the database already holds spare cells"
  }
  if {[regexp {^(DECAP|FILLER)} $master_name]} {
    error "[$inst getName] ($master_name) stands in the rows; the spares go in before decaps and fillers"
  }
  if {![$inst isPlaced]} {
    error "[$inst getName] is not placed"
  }
}

# cluster contents: master, kind, count, tie
# NOR2 inputs go high and all others low, where NAND2 and NOR2 leak half as much as in the other
# state or less, and every cluster has a constant of each value for a fix to take.
set cluster_cells {
  SDFHx1_ASAP7_75t_R  sdfh  1 lo
  XOR2x2_ASAP7_75t_R  xor2  1 lo
  AO22x1_ASAP7_75t_R  ao22  3 lo
  NAND2x1_ASAP7_75t_R nand2 1 lo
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
set second_flop_clusters 2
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

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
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

# occupied stretches of every row: macros, hard blockages and placement regions close rows, cells take sites
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box yMax] - [$box yMin] <= $row_height} {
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
set free_rows [stretches {closed cells}]

# registers of the units, by region
set control_units {u_ring_node u_sched u_in_unit u_out_unit u_addr_gen}
set control_pattern "^([join $control_units |])\\."
set registers {}
foreach cell [all_registers -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  lassign [centre $inst] x y
  lappend registers [list [$inst getName] $x $y]
  dict lappend registers_in [region_name [region_of $x $y]] [list $x $y]
}

# Every region whose rows cover at least a sixth of it takes one cluster, at the centroid of its
# registers, or of its rows where it holds none.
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
  set anchor_x [expr {$sum_x / $row_area}]
  set anchor_y [expr {$sum_y / $row_area}]
  set held 0
  if {[dict exists $registers_in $name]} {
    set held [llength [dict get $registers_in $name]]
    set anchor_x [expr {[tcl::mathop::+ {*}[lmap point [dict get $registers_in $name] {lindex $point 0}]] / double($held)}]
    set anchor_y [expr {[tcl::mathop::+ {*}[lmap point [dict get $registers_in $name] {lindex $point 1}]] / double($held)}]
  }
  set gaps($name) {}
  if {[dict exists $free_rows $name]} {
    set gaps($name) [dict get $free_rows $name]
  }
  dict set regions $name registers $held
  dict set regions $name control_registers 0
  lappend anchors [list $name $anchor_x $anchor_y region]
}

# control registers, gathered in bins of 5 um
set bin_size [expr {5 * $dbu}]
set weights {}
foreach register $registers {
  lassign $register name x y
  if {![regexp $control_pattern $name]} {
    continue
  }
  dict incr weights [list [expr {$x / $bin_size}] [expr {$y / $bin_size}]]
  set region [region_name [region_of $x $y]]
  if {[dict exists $regions $region]} {
    dict set regions $region control_registers [expr {[dict get $regions $region control_registers] + 1}]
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
  lappend anchors [list [region_name [region_of $x $y]] $x $y control]
  set points [lmap point $points {
    lassign $point point_x point_y weight distance
    list $point_x $point_y $weight [expr {min($distance, abs($point_x - $x) + abs($point_y - $y))}]
  }]
}

# A second flop goes to the two control clusters nearest the ring node's registers on average, where
# the metal fix of release 1.3 took a flop and a new state bit of the ring node is most likely.
set ring_points {}
foreach register $registers {
  if {[string match u_ring_node.* [lindex $register 0]]} {
    lappend ring_points [lrange $register 1 2]
  }
}
if {[llength $ring_points] == 0} {
  error "no register of u_ring_node found"
}
set ranked {}
set index 0
foreach anchor $anchors {
  lassign $anchor name anchor_x anchor_y role
  if {$role eq "control"} {
    set sum 0.0
    foreach point $ring_points {
      set sum [expr {$sum + abs([lindex $point 0] - $anchor_x) + abs([lindex $point 1] - $anchor_y)}]
    }
    lappend ranked [list $index [expr {$sum / [llength $ring_points]}]]
  }
  incr index
}
set second_flop [lmap entry [lrange [lsort -real -index 1 $ranked] 0 [expr {$second_flop_clusters - 1}]] {lindex $entry 0}]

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

proc take_site {name width anchor_x anchor_y} {
  global gaps farthest
  set best [nearest $gaps($name) $width $anchor_x $anchor_y]
  if {$best eq {}} {
    error "region $name has no free site [expr {$width}] wide"
  }
  lassign $best cost x y orient
  set farthest [expr {max($farthest, $cost)}]
  set gaps($name) [cut $gaps($name) $y $x [expr {$x + $width}]]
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
set spares {}
set logic_spares {}
set tie_cells {}
set region_counts {}
set cluster_report {}
set index 0
foreach anchor $anchors {
  lassign $anchor name anchor_x anchor_y role
  dict incr region_counts "$name clusters"
  set prefix spare_${name}_[expr {[dict get $region_counts "$name clusters"] - 1}]
  foreach {side master_name} $tie_masters {
    set tie_net($side) [odb::dbNet_create $block ${prefix}_$side]
  }
  foreach {master_name kind count side} $cluster_cells {
    if {$kind eq "sdfh" && $index in $second_flop} {
      incr count
    }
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
  lappend cluster_report [format "cluster %s %s anchor_um %.2f %.2f flops %d" $prefix $role \
    [expr {$anchor_x / $dbu}] [expr {$anchor_y / $dbu}] [expr {$index in $second_flop ? 2 : 1}]]
  incr index
}
global_connect

# A metal-only fix reroutes the tie net of each spare that it takes, and holds M4 and above, so the tie
# nets keep to M2 and M3 from the start.
set tie_nets [lmap net [$block getNets] {expr {[string match spare_*_lo [$net getName]] || [string match spare_*_hi [$net getName]] ? [$net getName] : [continue]}}]
set_net_routing -layers M2-M3 [get_nets $tie_nets]
puts "tie nets held to M2 and M3: [llength $tie_nets]"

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

# The later stages legalize again after each repair. Fixed, the clusters stay where they stand.
foreach inst $new_cells {
  $inst setPlacementStatus FIRM
}

# report
set report [open $report_dir/spares.rpt w]
puts $report [format "grid %d x %d regions of %.2f x %.2f um, %d extra clusters" $columns $tiers \
  [expr {$region_width / $dbu}] [expr {$region_height / $dbu}] $extra_clusters]
puts $report "region registers control_registers clusters [join $kinds " "] tie"
dict for {name region} $regions {
  set line [list $name [dict get $region registers] [dict get $region control_registers]]
  foreach column [concat clusters $kinds tie] {
    lappend line [expr {[dict exists $region_counts "$name $column"] ? [dict get $region_counts "$name $column"] : 0}]
  }
  puts $report [join $line " "]
}
foreach line $cluster_report {
  puts $report $line
}
foreach {master kind count side} $cluster_cells {
  set placed [llength [lsearch -all -glob [lmap inst $spares {$inst getName}] "*_${kind}_*"]]
  puts $report "kind $kind $master $placed tied_$side"
}
puts $report "clusters [llength $anchors] spares [llength $spares] ties [llength $tie_cells]"
puts $report "dont_touch [llength [lsearch -all [lmap inst $new_cells {$inst isDoNotTouch}] 1]] of [llength $new_cells]"
puts $report [format "farthest_from_anchor_um %.2f" [expr {$farthest / $dbu}]]
puts $report "moved_by_legalizer $moved"
close $report

write_db $::env(OUT_DB)
