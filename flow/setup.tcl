# ASAP7 views for every stage

set design exshaw_nlf
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_cache $::env(BUILD_DIR)/lib

# Technology and cell LEFs, LVT first
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {L R SL} {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Liberty by corner, LVT first. The compressed views are read from the
# build's unpacked copies.
foreach corner {SS TT FF} {
  set libs($corner) {}
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120 INVBUF_%s_%s_nldm_220122 OA_%s_%s_nldm_211120 SIMPLE_%s_%s_nldm_211120} {
      lappend libs($corner) $lib_cache/asap7sc7p5t_[format $group $vt $corner].lib
    }
    lappend libs($corner) $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
}

# SRAM macros, typical view only
set macro_masters {fakeram_256x64 fakeram7_256x32 fakeram7_64x256}
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
  lappend macro_lefs $platform/lef/$master.lef
  lappend macro_libs $platform/lib/NLDM/$master.lib
}

# Cells kept out of mapping and repair. The platform's own list bars the
# fractional drives, the scan flops and the clock gates. DFFHQx4 goes too,
# because it has no scan twin.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Openroad: the slow and fast corners
proc read_libraries {} {
  global libs macro_libs

  set_thread_count $::env(THREADS)

  define_corners slow fast
  foreach lib [concat $libs(SS) $macro_libs] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $libs(FF) $macro_libs] {
    read_liberty -corner fast $lib
  }
}

# Openroad: a stage's database with its constraints and wire parasitics
proc open_stage {odb} {
  global platform
  read_libraries
  read_db $odb
  read_sdc constraints/exshaw_nlf.sdc
  source $platform/setRC.tcl
}
