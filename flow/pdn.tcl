source $::env(FLOW_DIR)/common.tcl

read_libraries
load_db

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Straps on M6 and M7 are 0.544 um wide, the widest that the layers allow, and each blocks 11
# tracks of 64 nm, so a pair every 96 tracks (6.144 um) takes 22.9% of either layer. M5 carries
# the rest of the vertical current and the SRAM supply at 40.6% of its tracks. Under the macro row
# the band's M5 straps are 0.792 um: at SS the VDD drop peaks in the band's middle, below the
# macro row, and straps of 0.504 um left it at 2.60% of 0.63 V, of 0.696 um at 2.44 to 2.54%.
set top_width 0.544
set top_pitch 6.144
set m5_width 0.504
set m5_pitch 3.072
set band_m5_width 0.792
set m6_offset 1.0
set m7_offset 2.0

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $band_m5_width -pitch $m5_pitch -offset 1.0 -snap_to_grid
add_pdn_stripe -grid core -layer M6 -width $top_width -pitch $top_pitch -offset $m6_offset -snap_to_grid -extend_to_boundary
add_pdn_stripe -grid core -layer M7 -width $top_width -pitch $top_pitch -offset $m7_offset -snap_to_grid -extend_to_boundary

# Edge straps. Each block pin is a strap end on the die edge, and its supply runs along that
# strap to the first crossing of its own net before it spreads. With the nets alternating at half
# the pitch, that crossing lay 3 to 6 um in for one net at every edge: at 0.74 ohm/um of M7 the
# VSS drop came out 40% above VDD's. Where a net's first crossing lies more than 2.5 um inside
# the core edge, a strap of that net runs along the edge. (The grid builder takes the offset as a
# strap's centre but wants a whole width of room above it, hence the asymmetry of the two edges.)
set core [$block getCoreArea]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set edge_reach 2.5
set edge_inset 0.05
set strap_spacing 0.2
set edge_straps {}
foreach {layer offset extent} [list M6 $m6_offset $core_height M7 $m7_offset $core_width] {
  foreach net {VDD VSS} shift [list 0.0 [expr {$top_pitch / 2.0}]] {
    set first($net) [expr {$offset + $shift}]
    set last($net) [expr {$offset + $shift + $top_pitch * int(floor(($extent - $offset - $shift) / $top_pitch))}]
  }
  # at the edge itself, or else just inside the other net's outermost strap
  set pitch_clear [expr {$top_width + $strap_spacing}]
  foreach net {VDD VSS} other {VSS VDD} {
    if {$first($net) > $edge_reach} {
      set centre [expr {$top_width / 2.0 + $edge_inset}]
      if {$first($other) - $pitch_clear < $centre} {
        set centre [expr {$first($other) + $pitch_clear}]
      }
      if {$centre < $first($net) - $pitch_clear} {
        lappend edge_straps $layer $net $centre
      }
    }
    if {$extent - $last($net) > $edge_reach} {
      set centre [expr {$extent - $top_width - $edge_inset}]
      if {$last($other) + $pitch_clear > $centre} {
        set centre [expr {$last($other) - $pitch_clear}]
      }
      if {$centre > $last($net) + $pitch_clear} {
        lappend edge_straps $layer $net $centre
      }
    }
  }
}
foreach {layer net centre} $edge_straps {
  add_pdn_stripe -grid core -layer $layer -width $top_width -pitch [expr {2.0 * $core_width}] \
    -offset $centre -number_of_straps 1 -nets $net -extend_to_boundary
  puts "edge strap: $net on $layer at [format %.3f $centre] um from the core origin"
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5} -max_columns 2
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# SRAM supply pins are M4 bars across the macro, taken up by the M5 straps above them
define_pdn_grid -name sram -macro -cells {fakeram_.*} -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid sram -layer M5 -width $m5_width -pitch $m5_pitch -offset 1.0 -snap_to_grid
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# M5 stays out of the channels, which carry the macro pins south; a blockage held only while the grid is built
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend banks [list [[$inst getBBox] xMin] $inst]
  }
}
set banks [lsort -integer -index 0 $banks]
set m5 [[ord::get_db_tech] findLayer M5]
set channel_blockages {}
for {set pair 0} {$pair < [llength $banks] / 2} {incr pair} {
  set west [[lindex [lindex $banks [expr {2 * $pair}]] 1] getBBox]
  set east [[lindex [lindex $banks [expr {2 * $pair + 1}]] 1] getBBox]
  lappend channel_blockages [odb::dbObstruction_create $block $m5 \
    [$west xMax] [$west yMin] [$east xMin] [[$block getDieArea] yMax]]
}

pdngen -dont_add_pins

foreach obstruction $channel_blockages {
  odb::dbObstruction_destroy $obstruction
}

# block pins only at the strap ends: M7 on the north and south edges, M6 on the east and west edges
set die [$block getDieArea]
set pin_length [expr {round(1.0 * $dbu)}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  set pins 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [[$wire getTechLayer] getName]
      set ends {}
      if {$layer eq "M7"} {
        if {[$wire yMax] >= [$die yMax]} {
          lappend ends [list [$wire xMin] [expr {[$die yMax] - $pin_length}] [$wire xMax] [$die yMax]]
        }
        if {[$wire yMin] <= [$die yMin]} {
          lappend ends [list [$wire xMin] [$die yMin] [$wire xMax] [expr {[$die yMin] + $pin_length}]]
        }
      } elseif {$layer eq "M6"} {
        if {[$wire xMax] >= [$die xMax]} {
          lappend ends [list [expr {[$die xMax] - $pin_length}] [$wire yMin] [$die xMax] [$wire yMax]]
        }
        if {[$wire xMin] <= [$die xMin]} {
          lappend ends [list [$die xMin] [$wire yMin] [expr {[$die xMin] + $pin_length}] [$wire yMax]]
        }
      }
      foreach end $ends {
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$wire getTechLayer] {*}$end
        $bpin setPlacementStatus FIRM
        incr pins
      }
    }
  }
  if {$pins == 0} {
    error "$net_name has no strap end on the die edge"
  }
  puts "$net_name block pins: $pins"
}

check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(OUT_DB)
