source $::env(FLOW_DIR)/common.tcl

# One corner a session: with several corners loaded, the fast model would get the slow
# clock-to-output.
set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

read_libraries $corner
load_db

# The views are timed in mission mode, from the layout SDC without its set_driving_cell lines:
# a driving cell on the clock port would be counted into every arc of the model.
unset -nocomplain ::env(SCAN_FREE)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

set top [[ord::get_db_block] getName]
write_timing_model -library_name ${top}_$corner -cell_name $top [file join $view_dir ${top}_$corner.lib]

# the corner-free views come from the slow session
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers [file join $view_dir $top.lef]
  file copy -force [file rootname $::env(IN_DB)].v [file join $view_dir $top.v]
  write_sdc -map_hpins [file join $view_dir $top.sdc]
  file copy -force $::env(VIEW_SPEF) [file join $view_dir $top.spef]
}
