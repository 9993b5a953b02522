source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scan_cells.tcl

read_libraries
load_netlist
load_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# cell and macro area of the netlist as it will be after the scan swap
set sync_names [synchronizer_instances]
set cell_area 0.0
set macro_area 0.0
set swapped_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne {} && ![is_synchronizer [$inst getName] $sync_names]} {
    set twin_master [[ord::get_db] findMaster [lindex $twin 0]]
    set area [expr {double([$twin_master getWidth]) * [$twin_master getHeight] / $dbu / $dbu}]
    incr swapped_flops
  }
  set cell_area [expr {$cell_area + $area}]
}

# The outline keeps its size at the RTL freeze (52% starting utilization then), so a later netlist
# keeps the die. A smaller netlist lowers the utilization; one that would pass 53% stops here.
set die_width 348.570
set die_height 158.490
set utilization 0.52
set keepout_fraction 0.25
set margin 1.08
set site_name asap7sc7p5t
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL" && $site ne ""} {
    set row_height [expr {double([$site getHeight]) / $dbu}]
    set site_width [expr {double([$site getWidth]) / $dbu}]
  }
}
set core_height [expr {$die_height - 2.0 * $margin}]
set core_width [expr {$die_width - 2.0 * $margin}]
set keepout_side [snap_up [expr {$keepout_fraction * $die_height}] $row_height]
set core_area [expr {$core_width * $core_height}]
set keepout_core [expr {($keepout_side - $margin) * ($keepout_side - $margin)}]
set start_utilization [expr {($cell_area + $macro_area) / ($core_area - $keepout_core)}]
puts "starting utilization [format %.4f $start_utilization] in the frozen outline"
if {$start_utilization > $utilization + 0.01} {
  error "starting utilization [format %.4f $start_utilization] in the frozen outline, at most [format %.2f $utilization] wanted"
}

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] \
  -site $site_name
make_stack_tracks
set_routing_layers -signal M2-M7 -clock M4-M7

set core_lx $margin
set core_ly $margin
set core_ux [expr {$die_width - $margin}]
set core_uy [expr {$die_height - $margin}]
set keepout_lx [expr {$die_width - $keepout_side}]
set keepout_ly [expr {$die_height - $keepout_side}]

# keep-out for the voltage and temperature monitor
proc um {value} {
  return [expr {round($value * $::dbu)}]
}
odb::dbBlockage_create $block [um $keepout_lx] [um $keepout_ly] [um $die_width] [um $die_height]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= 7} {
    odb::dbObstruction_create $block $layer [um $keepout_lx] [um $keepout_ly] [um $die_width] [um $die_height]
  }
}

# data SRAM row, ordered by bank and then set
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  if {![regexp -nocase {set\D*?(\d+).*bank\D*?(\d+)} [$inst getName] -> set_index bank_index]} {
    error "cannot read set and bank from [$inst getName]"
  }
  lappend banks [list $bank_index $set_index $inst]
}
set banks [lsort -integer -index 1 $banks]
set banks [lsort -integer -index 0 $banks]
if {[llength $banks] != 12} {
  error "expected 12 data SRAMs, found [llength $banks]"
}

set channel_width 10.0
set pin_grid 0.048
# Backs of neighbouring pairs stand two sites apart. Snapped to the site grid alone they came
# 0.02 um apart, and their M4 bars then broke the M4 spacing rule across the gap.
set back_gap [expr {2 * $site_width}]
set macro_master [[lindex [lindex $banks 0] 2] getMaster]
set macro_width [expr {double([$macro_master getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master getHeight]) / $dbu}]
set macro_y [snap_down [expr {$core_uy - $macro_height}] $pin_grid]
set cursor $core_lx
set macro_boxes {}
set position 0
foreach bank $banks {
  set inst [lindex $bank 2]
  set x [snap_up $cursor $site_width]
  # the first of a pair turns its pin edge east to face the shared channel
  if {$position % 2 == 0} {
    set orientation MY
    set cursor [expr {$x + $macro_width + $channel_width}]
  } else {
    set orientation R0
    set cursor [expr {$x + $macro_width + $back_gap}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $macro_y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  lappend macro_boxes [list $x $macro_y [expr {$x + $macro_width}] [expr {$macro_y + $macro_height}]]
  incr position
}
set row_lx [lindex [lindex $macro_boxes 0] 0]
set row_ux [lindex [lindex $macro_boxes end] 2]
set row_spare [expr {$keepout_lx - $row_ux}]
if {$row_spare < 5.0} {
  error "macro row ends [format %.2f $row_ux] um, [format %.2f $row_spare] um short of the keep-out; 5 um needed"
}

# channels hold routing only
for {set pair 0} {$pair < 6} {incr pair} {
  set west [lindex $macro_boxes [expr {2 * $pair}]]
  set east [lindex $macro_boxes [expr {2 * $pair + 1}]]
  odb::dbBlockage_create $block [um [lindex $west 2]] [um $macro_y] [um [lindex $east 0]] [um $die_height]
}

# twiddle SRAM on the south edge under the middle of the row, beside tw_gen
set table [lindex [get_cells -hierarchical -filter "ref_name == fakeram_256x64"] 0]
if {$table eq ""} {
  error "no fakeram_256x64 instance"
}
set table_inst [$block findInst [get_full_name $table]]
set table_width [expr {double([[$table_inst getMaster] getWidth]) / $dbu}]
set table_height [expr {double([[$table_inst getMaster] getHeight]) / $dbu}]
set table_x [snap_up [expr {($row_lx + $row_ux - $table_width) / 2.0}] $site_width]
set table_y [snap_up $core_ly $pin_grid]
place_macro -macro_name [$table_inst getName] -location [list $table_x $table_y] -orientation MY -exact
$table_inst setPlacementStatus FIRM

# rows and taps, with no rows left in the channels
set tap_master TAPCELL_ASAP7_75t_R
set row_limit [snap_down [expr {$keepout_lx - 1.0}] $site_width]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] < [um $keepout_ly]} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set sites [expr {([um $row_limit] - [lindex $origin 0]) / [$site getWidth]}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $sites [$site getWidth]
}
cut_rows -endcap_master $tap_master -halo_width_x 1.0 -halo_width_y 0.54
foreach row [$block getRows] {
  set box [$row getBBox]
  for {set pair 0} {$pair < 6} {incr pair} {
    set west [lindex $macro_boxes [expr {2 * $pair}]]
    set east [lindex $macro_boxes [expr {2 * $pair + 1}]]
    if {[$box xMin] >= [um [lindex $west 2]] && [$box xMax] <= [um [lindex $east 0]] && [$box yMax] > [um $macro_y]} {
      odb::dbRow_destroy $row
      break
    }
  }
}
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master -halo_width_x 1.0 -halo_width_y 0.54

# Pins
# Every signal pin stands exactly where release 1.3's abstract has it, so that chip integration's view
# of the block stays as it is. The pin placer would put them elsewhere for another netlist, so each
# pin is read from the committed abstract and placed on its own.
set abstract [file join [file dirname $::env(FLOW_DIR)] views $design_top.lef]
set handle [open $abstract]
set abstract_text [read $handle]
close $handle
set abstract_pins [dict create]
set abstract_size {}
set pin_name {}
foreach line [split $abstract_text "\n"] {
  set words [regexp -all -inline {\S+} [string map {";" " "} $line]]
  switch -- [lindex $words 0] {
    SIZE {
      set abstract_size [list [lindex $words 1] [lindex $words 3]]
    }
    PIN {
      set pin_name [lindex $words 1]
      set pin_use SIGNAL
    }
    USE {
      set pin_use [lindex $words 1]
    }
    LAYER {
      set pin_layer [lindex $words 1]
    }
    RECT {
      if {$pin_name ne {} && $pin_use ni {POWER GROUND}} {
        dict lappend abstract_pins $pin_name [list $pin_layer {*}[lrange $words end-3 end]]
      }
    }
    END {
      if {[lindex $words 1] eq $pin_name} {
        set pin_name {}
      }
    }
  }
}
if {[llength $abstract_size] != 2 || abs([lindex $abstract_size 0] - $die_width) > 0.0005
    || abs([lindex $abstract_size 1] - $die_height) > 0.0005} {
  error "$abstract: size $abstract_size is not the die $die_width x $die_height"
}
set ports {}
foreach bterm [$block getBTerms] {
  lappend ports [$bterm getName]
}
foreach name [lsort $ports] {
  if {![dict exists $abstract_pins $name] || [llength [dict get $abstract_pins $name]] != 1} {
    error "port $name has no single shape in $abstract"
  }
  lassign [lindex [dict get $abstract_pins $name] 0] layer x0 y0 x1 y1
  place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
    -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]] -placed_status
}
foreach name [dict keys $abstract_pins] {
  if {$name ni $ports} {
    error "$abstract has pin $name, which the netlist does not"
  }
}

# report
set report [open $report_dir/floorplan.rpt w]
puts $report "die_um [format %.3f $die_width] [format %.3f $die_height]"
puts $report "core_um [format %.3f $core_lx] [format %.3f $core_ly] [format %.3f $core_ux] [format %.3f $core_uy]"
puts $report "aspect [format %.4f [expr {$die_width / $die_height}]]"
puts $report "cell_area_um2 [format %.1f $cell_area] (scan flops counted, $swapped_flops to swap)"
puts $report "macro_area_um2 [format %.1f $macro_area]"
puts $report "keepout_um [format %.3f $keepout_lx] [format %.3f $keepout_ly] side [format %.3f $keepout_side]"
puts $report "starting_utilization [format %.4f $start_utilization]"
puts $report "macro_row_um [format %.3f $row_lx] [format %.3f $row_ux] length [format %.3f [expr {$row_ux - $row_lx}]] spare [format %.3f $row_spare]"
puts $report "logic_band_height_um [format %.3f [expr {$macro_y - $core_ly}]]"
foreach bank $banks box $macro_boxes {
  set inst [lindex $bank 2]
  puts $report "macro [$inst getName] bank [lindex $bank 0] set [lindex $bank 1] [$inst getOrient] [format %.3f [lindex $box 0]] [format %.3f [lindex $box 1]]"
}
puts $report "macro [$table_inst getName] [$table_inst getOrient] [format %.3f $table_x] [format %.3f $table_y]"
close $report

write_db $::env(OUT_DB)
