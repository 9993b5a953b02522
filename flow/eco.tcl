source $::env(FLOW_DIR)/common.tcl
source [file join [file dirname $::env(FLOW_DIR)] scripts clock_report.tcl]

read_libraries {ss ff}
load_db
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $::env(REPORT_DIR)
set build_dir $::env(BUILD_DIR)
file mkdir $report_dir

# parasitics
# Sign-off's own extraction, a file per corner, is used only when ECO_SPEF_DIR names it and it was made
# from this route (it is newer than the routed database); otherwise the stage extracts the wires itself.
# A default to sign-off's folder made a second build in the same folder give another layout.
set routed_time [file mtime $::env(IN_DB)]
set spef_source own
if {[info exists ::env(ECO_SPEF_DIR)] && [file exists $::env(ECO_SPEF_DIR)/SS.spef]
    && [file exists $::env(ECO_SPEF_DIR)/FF.spef]
    && [file mtime $::env(ECO_SPEF_DIR)/SS.spef] > $routed_time && [file mtime $::env(ECO_SPEF_DIR)/FF.spef] > $routed_time} {
  set signoff_spef $::env(ECO_SPEF_DIR)
  read_spef -corner ss $signoff_spef/SS.spef
  read_spef -corner ff $signoff_spef/FF.spef
  set spef_source signoff
} else {
  extract_parasitics -ext_model_file $extraction_rules
  write_spef [file join $build_dir eco_before.spef]
  read_spef [file join $build_dir eco_before.spef]
}
puts "eco: parasitics from the $spef_source extraction"

proc timing_figures {} {
  return [list [sta::worst_slack -max] [sta::worst_slack -min]]
}

# port cells
# Sign-off wants a buffer or an inverter between each switching port and the logic. The clock tree stage
# buffers only the ports that meet logic there, so a port whose cell is a repair buffer or a flop-output
# inverter is left to later repair, which may remove or rebuild that cell. The cells between the ports and
# the logic are kept out of this stage's repair, and a port that meets logic gets a buffer before the
# reroute.
set clock_ports [lmap port [all_inputs] {get_full_name $port}]
foreach port [all_inputs -no_clocks] {
  set clock_ports [lsearch -all -inline -not -exact $clock_ports [get_full_name $port]]
}
proc port_cells {block clock_ports} {
  set cells {}
  set bare {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
      continue
    }
    set direction [$bterm getIoType]
    foreach iterm [$net getITerms] {
      if {($direction eq "INPUT" && ![$iterm isInputSignal]) || ($direction eq "OUTPUT" && ![$iterm isOutputSignal])} {
        continue
      }
      if {[regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
        lappend cells [$iterm getInst]
      } elseif {[lsearch -exact $bare $bterm] < 0} {
        lappend bare $bterm
      }
    }
  }
  return [list $cells $bare]
}
lassign [port_cells $block $clock_ports] facing_ports bare_ports
if {[llength $facing_ports] > 0} {
  set_dont_touch $facing_ports
}

lassign [timing_figures] setup_before hold_before
set report [open $report_dir/eco_summary.rpt w]
puts $report "parasitics $spef_source"
puts $report [format "before setup_wns_ps %.1f hold_wns_ps %.1f" $setup_before $hold_before]
report_checks -path_delay max -group_path_count 5 -format end > $report_dir/eco_before.rpt
report_checks -path_delay min -group_path_count 5 -format end >> $report_dir/eco_before.rpt

# One round of repair with an incremental route; nothing is touched when timing is met. This is
# where hold is first repaired on extracted wires, with the flow's margin of 10 ps; ECO_HOLD_MARGIN
# sets another, which can also force a round on a design that meets timing.
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 10}]
if {$setup_before < 0 || $hold_before < $hold_margin || [llength $bare_ports] > 0} {
  global_route -start_incremental
  repair_timing -setup -setup_margin 0

  # the kit's delay cells, barred by the dont-use list, serve hold alone
  set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $hold_margin
  set_dont_use $delay_cells
  # The slews of the incremental route run a few percent under the extracted ones (a hold buffer ended
  # at 322.5 ps against 320), so design repair keeps a margin of 10%.
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -hold -hold_margin $hold_margin

  set port_buffers {}
  foreach bterm [lindex [port_cells $block $clock_ports] 1] {
    set box [$bterm getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    lappend port_buffers [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [[$bterm getNet] getName] \
      -location $location -buffer_name port_buffer -net_name port_net]
  }
  if {[llength $port_buffers] > 0} {
    global_connect
    set_dont_touch $port_buffers
  }
  puts $report "port buffers added [llength $port_buffers]"
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1

  extract_parasitics -ext_model_file $extraction_rules
  write_spef [file join $build_dir eco_after.spef]
  read_spef [file join $build_dir eco_after.spef]
  lassign [timing_figures] setup_after hold_after
  puts $report [format "after setup_wns_ps %.1f hold_wns_ps %.1f" $setup_after $hold_after]
} else {
  puts $report "after nothing to repair"
}
close $report
clock_report $report_dir/eco_clocks.rpt

set bare_ports [lindex [port_cells $block $clock_ports] 1]
if {[llength $bare_ports] > 0} {
  error "[llength $bare_ports] ports meet logic with no buffer or inverter between: [lmap bterm $bare_ports {$bterm getName}]"
}

write_db $::env(OUT_DB)
