# ASAP7 libraries and views

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# Threads, pinned by make, since results repeat exactly only at one count
set thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Corners: kit suffix, Liberty dates
set corner_suffix {slow SS typical TT fast FF}

# Threshold flavours used by the flow
set vt_flavours {L R SL}

proc cell_libraries {corner flavours} {
  global lib_dir corner_suffix
  set suffix [dict get $corner_suffix $corner]
  set files {}
  foreach flavour $flavours {
    set vt ${flavour}VT
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${suffix}_nldm_220123.lib
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${suffix}_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_AO_${vt}_${suffix}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_OA_${vt}_${suffix}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${suffix}_nldm_211120.lib.gz
  }
  return $files
}

# Macros by level
set tag_macros {fakeram_256x64 fakeram_256x128}
set top_macros {fakeram7_64x256 fakeregfile_64x64 fakeregfile_32x46}

# Macro Liberty is typical-only and serves every corner
proc macro_libraries {masters} {
  global lib_dir
  set files {}
  foreach master $masters {
    lappend files $lib_dir/$master.lib
  }
  return $files
}

proc macro_lefs {masters} {
  global lef_dir
  set files {}
  foreach master $masters {
    lappend files $lef_dir/$master.lef
  }
  return $files
}

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavour $vt_flavours {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}

# Cells never mapped or inserted
# DFFHQx4 has no scan twin, and the x1p and xp sizes crowd the pins.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# SLVT is held back from mapping and buffering, and kept under a quarter of the cells
set slvt_cells {*_ASAP7_75t_SL}
