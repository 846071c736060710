# asap7 files shared by synthesis and layout

if {[info exists ::env(FLOW_HOME)]} {
  set flow_home $::env(FLOW_HOME)
} else {
  set flow_home /opt/orfs/flow
}
set platform_dir $flow_home/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_tags {R L SL}
set vt_names {RVT LVT SLVT}

proc kit_libs {corner} {
  global lib_dir vt_names
  set files {}
  foreach vt $vt_names {
    foreach {group stamp} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
      lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${stamp}.lib.gz
    }
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}

set cell_lefs {}
foreach tag $vt_tags {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

set sram_master fakeregfile_64x64
set sram_lef $platform_dir/lef/$sram_master.lef
set sram_lib $lib_dir/$sram_master.lib

set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set tracks_script $platform_dir/openRoad/make_tracks.tcl
set rc_script $platform_dir/setRC.tcl

# DFFHQx4 has no scan twin, so plain flops must map to DFFHQN
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQ* DFFASRHQN* SDF* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
}

set scan_master_prefix SDFHx1_ASAP7_75t_
set lockup_master_prefix DLLx1_ASAP7_75t_

# layout may size scan flops and place lockup latches, which synthesis never picks
set layout_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL*}
