# scan flop twins and synchronizer exclusions, shared by floorplan, scan_swap and scan_stitch

# flops that may never be scanned: every stage of sync_2ff and reset_sync
proc synchronizer_instances {} {
  set rtl_dir [file normalize [file join $::env(FLOW_DIR) .. rtl]]
  set names {}
  foreach file [glob -nocomplain -directory $rtl_dir *.sv] {
    set handle [open $file]
    set text [read $handle]
    close $handle
    foreach {match module name} [regexp -all -inline {\m(sync_2ff|reset_sync)\M\s*(?:#\s*\([^;]*?\)\s*)?(\w+)\s*\(} $text] {
      lappend names $name
    }
  }
  if {[llength $names] == 0} {
    error "no sync_2ff or reset_sync instance found under $rtl_dir"
  }
  return [lsort -unique $names]
}

proc is_synchronizer {inst_name sync_names} {
  foreach part [split [string trim $inst_name "\\ "] "./"] {
    regsub {\[\d+\]$} $part {} part
    if {[lsearch -exact $sync_names $part] >= 0} {
      return 1
    }
  }
  return 0
}

# DFFHQN and DFFLQN keep polarity in their SDFH and SDFL twins; the x4 Q flops need an inverter on D
proc scan_twin {master_name} {
  if {[regexp {^DFF(H|L)QNx([123])(_ASAP7_75t_\w+)$} $master_name -> edge drive suffix]} {
    return [list SDF${edge}x${drive}${suffix} 0]
  }
  if {[regexp {^DFF(H|L)Qx4(_ASAP7_75t_\w+)$} $master_name -> edge suffix]} {
    return [list SDF${edge}x4${suffix} 1]
  }
  return {}
}

proc is_plain_flop {master_name} {
  return [regexp {^DFF\w*_ASAP7_75t_\w+$} $master_name]
}

proc is_scan_flop {master_name} {
  return [regexp {^SDF(H|L)x\d_ASAP7_75t_\w+$} $master_name]
}
