source [file join $::env(FLOW_DIR) common.tcl]

read_libraries
load_db

# the DEF for the early sign-off run keeps the taps
write_def $::env(OUT_DEF)

# the netlist for equivalence; taps have no Liberty view, and this session writes no database
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}
write_verilog $::env(OUT_NETLIST)
