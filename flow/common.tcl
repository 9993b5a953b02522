set stack_dir $::env(STACK_DIR)
set platform_dir $::env(PLATFORM_DIR)
set design_top arganil_idft
set extraction_rules [file join $stack_dir rcx_patterns.rules]

set_thread_count $::env(THREADS)

# corner name to the kit's file tag
array set corner_tag {ss SS tt TT ff FF}

proc read_libraries {{corners ss}} {
  global stack_dir platform_dir corner_tag
  read_lef [file join $stack_dir asap7_tech_7m.lef]
  foreach vt {R L SL} {
    read_lef [file join $platform_dir lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
  }
  read_lef [file join $platform_dir lef fakeram_256x128.lef]
  read_lef [file join $platform_dir lef fakeram_256x64.lef]

  # cells first, since their ps and fF set the units; the macros have a typical view only
  set libs [file join $platform_dir lib NLDM]
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set tag $corner_tag($corner)
    set files {}
    foreach vt {LVT RVT SLVT} {
      foreach kind [list SEQ_${vt}_${tag}_nldm_220123.lib INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                      AO_${vt}_${tag}_nldm_211120.lib.gz OA_${vt}_${tag}_nldm_211120.lib.gz \
                      SIMPLE_${vt}_${tag}_nldm_211120.lib.gz] {
        lappend files [file join $libs asap7sc7p5t_$kind]
      }
    }
    lappend files [file join $libs fakeram_256x128.lib] [file join $libs fakeram_256x64.lib]
    foreach file $files {
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $file
      } else {
        read_liberty $file
      }
    }
  }

  # as in synthesis: no flop without a scan twin, no inferred clock gate or latch
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
}

proc load_netlist {} {
  global design_top
  read_verilog $::env(NETLIST)
  link_design $design_top
}

proc load_db {} {
  read_db $::env(IN_DB)
}

proc load_constraints {} {
  global stack_dir
  read_sdc $::env(SDC)
  source [file join $stack_dir setRC.tcl]
}

proc make_stack_tracks {} {
  global stack_dir
  source [file join $stack_dir make_tracks.tcl]
}
