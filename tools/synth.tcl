set top $::env(TOP)
set out $::env(OUT_DIR)
set reports [file join $out reports]
file mkdir $reports
set platform $::env(PLATFORM_DIR)
set libs [file join $platform lib NLDM]

set_thread_count $::env(THREADS)

# cells in three thresholds; the fakeram views are in ns and pF, so they come last
foreach vt $::env(SYNTH_VT) {
  foreach kind [list SEQ_${vt}_SS_nldm_220123.lib INVBUF_${vt}_SS_nldm_220122.lib.gz AO_${vt}_SS_nldm_211120.lib.gz \
                  OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz] {
    read_liberty [file join $libs asap7sc7p5t_$kind]
  }
}
read_liberty [file join $libs fakeram_256x128.lib]
read_liberty [file join $libs fakeram_256x64.lib]

# no flop without a scan twin, no scan flop before the swap, no inferred clock gate or latch
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# wires of the seven-layer stack
read_lef -tech [file join $::env(STACK_DIR) asap7_tech_7m.lef]
foreach vt {R L SL} {
  read_lef [file join $platform lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
read_lef [file join $platform lef fakeram_256x128.lef]
read_lef [file join $platform lef fakeram_256x64.lef]
flow_source [file join $::env(STACK_DIR) setRC.tcl]

# registers as written, so that the netlist pairs with the RTL register by register
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells

# units stay modules, so that cells carry their unit's path into layout
foreach unit $::env(SYNTH_KEEP) {
  set_keep_hierarchy $unit
}
set_reset_inputs $::env(SYNTH_RESETS)

# top parameters as NAME=VALUE words, none for the shipped values
set parameters {}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
  foreach setting $::env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $setting
  }
}
read_rtl -top $top -ignore_assertions {*}$parameters {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC)

# clock gates stay as instantiated, also one whose enable turns out constant
set gates {}
foreach cell [get_cells -hierarchical *] {
  if {[string match ICG* [get_property $cell ref_name]]} {
    lappend gates $cell
  }
}
if {[llength $gates]} {
  set_dont_touch $gates
}

# Placement's wires need time that the estimate does not give: aim at a share of the period, and price
# the leaky twins higher where the SLVT share runs high. Each call replaces the one before, so one call.
set estimate {}
if {[info exists ::env(SYNTH_AIM)] && $::env(SYNTH_AIM) ne ""} {
  lappend estimate aim $::env(SYNTH_AIM)
}
if {[info exists ::env(SYNTH_LEAK_PRICE)] && $::env(SYNTH_LEAK_PRICE) ne ""} {
  lappend estimate leak_price $::env(SYNTH_LEAK_PRICE)
}
if {[llength $estimate]} {
  set_layout_estimate -figures $estimate
}

synthesize -effort $::env(SYNTH_EFFORT) -stages [file join $out stages]

report_results > [file join $reports synth_results.txt]
report_cell_usage > [file join $reports synth_cells.txt]
report_cell_usage -flat > [file join $reports synth_cells_flat.txt]
report_estimate -path_count 4 > [file join $reports synth_estimate.txt]
report_checks -path_count 20 -format end > [file join $reports synth_endpoints.txt]
report_checks > [file join $reports synth_worst_path.txt]
report_check_types > [file join $reports synth_electrical.txt]
report_self_check > [file join $reports synth_self_check.txt]

write_register_record -flat [file join $out 1_synth.registers.tsv]
write_netlist [file join $out 1_synth.hier.v]
write_netlist -flat -paths [file join $out 1_synth.v]
