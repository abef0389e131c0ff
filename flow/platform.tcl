set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site asap7sc7p5t
set vt_names {LVT RVT SLVT}
set vt_tags {L R SL}

# standard cells in three thresholds
set cell_lefs {}
foreach tag $vt_tags {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach corner {SS TT FF} {
  set libs {}
  foreach vt $vt_names {
    lappend libs $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  set cell_libs($corner) $libs
}

# macros, typical view only
set macro_masters {fakeram_256x128 fakeram7_128x64 fakeregfile_128x64}
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
  lappend macro_lefs $platform_dir/lef/$master.lef
  lappend macro_libs $lib_dir/$master.lib
}

# cells kept out of synthesis and repair
set dont_use {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  DFFHQx4*
  DFFLQ*
  DFFASRHQN*
  DHL*
  DLL*
}

# scan flops come in after the floorplan, clock gates only where the RTL puts them, and adders are built
# from plain gates, since the full and half adder cells are slow at the slow corner
set synth_dont_use [concat $dont_use SDF* ICG* FAx1* HAxp5*]

set tie_high TIEHIx1_ASAP7_75t_R
set tie_low TIELOx1_ASAP7_75t_R
set tap_cell TAPCELL_ASAP7_75t_R
set port_driver BUFx4_ASAP7_75t_R
set fill_cells {}
foreach tag $vt_tags {
  foreach base {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${base}_ASAP7_75t_$tag
  }
}
