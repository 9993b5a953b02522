source $::env(FLOW_DIR)/common.tcl
source [file join [file dirname $::env(FLOW_DIR)] scripts clock_report.tcl]

read_libraries {ss ff}
load_db
load_constraints
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# port buffers
# Sign-off wants a buffer or an inverter between each switching port and the logic. A data port
# whose net meets a gate or a register directly (the ring inputs, the reset pins, out_valid and
# ring_out_valid after their reset gates) gets a buffer at its pin.
set clock_ports [lmap port [all_inputs] {get_full_name $port}]
foreach port [all_inputs -no_clocks] {
  set clock_ports [lsearch -all -inline -not -exact $clock_ports [get_full_name $port]]
}
set port_buffers 0
set port_buffer_cells {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
    continue
  }
  set direction [$bterm getIoType]
  set bare 0
  foreach iterm [$net getITerms] {
    if {($direction eq "INPUT" && ![$iterm isInputSignal]) || ($direction eq "OUTPUT" && ![$iterm isOutputSignal])} {
      continue
    }
    if {![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    set box [$bterm getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$net getName] -location $location \
      -buffer_name port_buffer -net_name port_net]
    lappend port_buffer_cells $buffer
    incr port_buffers
  }
}
global_connect
detailed_placement

# Timing repair removes buffers that it finds needless, and took the one on ring_rst_n, whose
# path has slack to spare. The port buffers are therefore kept as they are.
if {$port_buffers > 0} {
  set_dont_touch $port_buffer_cells
}
puts "port buffers: $port_buffers"

# Clock wires are estimated on M5, where the trunks run. The platform's mean of all layers
# is about 2.5 times the resistance of M5 and makes the tree look far slower than it routes.
set_wire_rc -clock -layer M5

# SRAM clock buffers
# Each SRAM gets a buffer of its own at the mouth of its channel, and its clock pin is taken off
# the clock net and driven by that buffer alone before the tree is built. The macro clock pin
# lies at the far north end of the pin edge, 84 um from the nearest row, so no register leaf
# can take it on. The tree builder counts the time through such a buffer of the design, so it
# balances the macro with the registers, and the SRAM clock lead below then moves it ahead by a
# bounded amount.
set sram_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set sram_clocks {}
set index 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "macro [$inst getName] has no clock net"
  }
  set root [$iterm getNet]
  set pin_box [$iterm getBBox]
  set macro_box [$inst getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  if {[$macro_box yMin] > [[$block getCoreArea] yMin] + 2 * $dbu} {
    set y [expr {[$macro_box yMin] - 2 * $dbu}]
  } else {
    set y [expr {[$macro_box yMax] + 2 * $dbu}]
  }
  set buffer [odb::dbInst_create $block $sram_buffer sram_clock_buffer_$index]
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  $buffer setLocation [expr {$x - [$sram_buffer getWidth] / 2}] $y
  $buffer setPlacementStatus PLACED
  $iterm disconnect
  [$buffer findITerm A] connect $root
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  lappend sram_clocks [list $inst $index [$root getName]]
  incr index
}
global_connect
detailed_placement
puts "SRAM clock buffers: [llength $sram_clocks]"

# A net that reaches a macro clock pin counts as a leaf and would take the signal layers, which
# put these 84 um wires on M3. M5 to M7 have the lowest resistance.
set_net_routing -layers M5-M7 [get_nets sram_clock_*]

# tree cells
# LVT buffers keep the SLVT share for the data paths; x12f and x16f have the strong output
# stage that long M5 and M6 trunks need, x4 and x8 drive the register clusters.
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set root_buffer BUFx16f_ASAP7_75t_L

# Port registers must lie within 5% of the period of the mean arrival at every corner (40.7 ps at
# 813.8 ps, 45 ps at 904 ps), so the whole tree is held to 4.4% of the period (36 ps, 40 ps) with the
# builder's reserve for routing. Register clock pins are aimed at 50 ps of slew at SS, which keeps
# them under the 60 ps limit at the typical corner.
set max_skew [expr {round(0.044 * [get_property [get_clocks core_clk] period])}]
puts "tree skew aim: $max_skew ps"
set max_sink_slew 50
clock_tree_synthesis \
  -buf_list $tree_buffers \
  -root_buf $root_buffer \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 40 \
  -max_skew $max_skew \
  -max_sink_slew $max_sink_slew \
  -apply_ndr none

source $::env(FLOW_DIR)/scan_leaf_order.tcl

# SRAM clock lead
# The builder delays each SRAM buffer to the register mean through buffers that drive SRAM buffers
# alone. Every macro input has about 50 ps of library hold, so each SRAM buffer is moved to the
# input of such a buffer, level by level, while it gains at most 45 ps at SS, and emptied buffers
# are removed. The lead is taken from the setup slack of the SRAM input paths.
set sram_lead_limit 45
estimate_parasitics -placement
foreach entry $sram_clocks {
  lassign $entry inst index root
  set sram_start($index) [clock_latency_of [get_pins sram_clock_buffer_$index/A] ss core_clk]
}
set moved 1
while {$moved} {
  set moved 0
  foreach entry $sram_clocks {
    lassign $entry inst index root
    set input [[$block findInst sram_clock_buffer_$index] findITerm A]
    set feed [$input getNet]
    set driver_term [$feed getFirstOutput]
    if {$driver_term eq "NULL"} {
      continue
    }
    set driver [$driver_term getInst]
    if {![string match clkbuf_* [$driver getName]] || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set other_loads 0
    foreach iterm [$feed getITerms] {
      if {[$iterm isInputSignal] && ![string match sram_clock_buffer_* [[$iterm getInst] getName]]} {
        incr other_loads
      }
    }
    set lead [expr {$sram_start($index) - [clock_latency_of [get_pins [$driver getName]/A] ss core_clk]}]
    if {$other_loads > 0 || $lead > $sram_lead_limit} {
      continue
    }
    set parent [[$driver findITerm A] getNet]
    $input disconnect
    $input connect $parent
    set loads 0
    foreach iterm [$feed getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $feed
    }
    set moved 1
  }
  estimate_parasitics -placement
}
foreach entry $sram_clocks {
  lassign $entry inst index root
  set sram_lead($index) [expr {$sram_start($index) - [clock_latency_of [get_pins sram_clock_buffer_$index/A] ss core_clk]}]
}

# Trunks and the macro clock wires get double spacing on M4 to M7, which halves their coupling
# to neighbouring signals. Double width is not used: the router cannot keep a wider wire on
# these layers, whose vias are only as wide as the least width, and writes such a rule's wire
# as a plain one without its spacing (DRT-9973). Register leaf nets stay on the default rule.
create_ndr -name clock_trunk -width *1 -spacing {M4:M7 *2}
set trunk_nets 0
foreach net [$block getNets] {
  set loads 0
  set tree_loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
      if {[regexp {^(clkbuf_|sram_clock_buffer_)} [[$iterm getInst] getName]]} {
        incr tree_loads
      }
    }
  }
  if {($loads > 0 && $loads == $tree_loads) || [string match sram_clock_* [$net getName]]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_nets
  }
}
puts "trunk nets on the double rule: $trunk_nets"

# port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# repair after the tree: setup at SS, hold at SS and FF
# Hold repair may use the kit's delay cells (HB1xp67 to HB4xp67), which the dont-use list bars
# with the other sub-unit cells. One of them gives the delay of several buffers in less area.
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
# The estimate prices the SRAM clock wires, which run 85 um up the channel on M7, at the
# resistance of M5 and puts the macros about 40 ps late at FF. Their input pins are therefore
# left out of hold repair here and repaired in the ECO stage on extracted wires.
set sram_inputs {}
foreach entry $sram_clocks {
  lassign $entry inst index root
  foreach pin [get_pins -of_objects [get_cells -hierarchical [$inst getName]] -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ne "clk"} {
      lappend sram_inputs $pin
    }
  }
}
set_false_path -hold -to $sram_inputs

# The setup repair also mends hold, so the SRAM inputs are left out before it too.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0

unset_dont_use $delay_cells
repair_timing -hold -hold_margin 10
set_dont_use $delay_cells

# The delay cells are weak, so slew limits are mended after them, and the few hold ends that
# this undoes are repaired once more with buffers.
repair_design
repair_timing -hold -hold_margin 10
unset_path_exceptions -hold -to $sram_inputs
detailed_placement
check_placement -verbose -report_file_name $report_dir/cts_legality.rpt

# reports
estimate_parasitics -placement
set report [open $report_dir/cts_srams.rpt w]
foreach entry $sram_clocks {
  lassign $entry inst index root
  set feed [[[$block findInst sram_clock_buffer_$index] findITerm A] getNet]
  puts $report [format "%s: sram_clock_buffer_%d on %s (clock net before the tree: %s), lead %.1f ps at SS" \
    [$inst getName] $index [$feed getName] $root $sram_lead($index)]
}
close $report
report_cts -out_file $report_dir/cts_tree.rpt
clock_report $report_dir/cts_clocks.rpt
report_clock_latency > $report_dir/cts_latency.rpt
report_clock_skew >> $report_dir/cts_latency.rpt
report_clock_skew -hold >> $report_dir/cts_latency.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 \
  > $report_dir/cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $report_dir/cts_hold.rpt
report_tns > $report_dir/cts_summary.rpt
report_wns >> $report_dir/cts_summary.rpt
report_worst_slack -min >> $report_dir/cts_summary.rpt
report_design_area >> $report_dir/cts_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/cts_summary.rpt

write_db $::env(OUT_DB)
