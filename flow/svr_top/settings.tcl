set design svr_top
set build_dir $root/build/svr_top
set rtl_dir $root/rtl
set sdc_file $root/constraints/svr_top.func.sdc
set views_sdc $root/constraints/svr_top.views.sdc
set lane_build_dir $root/build/svr_lane
set lane_views $lane_build_dir/views
# continuous integration places the top against the lane's floorplan abstract, in a folder of its own
if {[info exists ::env(LANE_ABSTRACT)]} {
  set build_dir $root/build/ci/svr_top
  set lane_views $::env(LANE_ABSTRACT)
}
set extra_lefs [list $sram_lef $lane_views/svr_lane.lef]
set extra_libs [list $sram_lib $lane_views/svr_lane_ss.lib]
set partition_masters {svr_lane}

# synthesis
# the tracker's rotation update spans the whole strip once placed and lost 0.25 ns to wires at the derate of
# the constraints, so synthesis builds it against a late derate of 1.20
set synthesis_late_derate 1.20
set synthesis_libs [list $sram_lib]
set synthesis_blackboxes {svr_lane}

# floorplan
# taps (5%) and repair buffers on the long nets of the strip added 10% to the synthesized area at placement
set placement_growth 1.10
set target_utilization 0.52
set die_aspect 2.0
set core_margin 2.16
# rows and sites of release 1.3's outline, derived with the spares in
set frozen_core {413 4209}
set max_lane_channel 12.0
set lane_halo 1.08
# eight rows between the core's south edge and the lanes, of which the four beyond the halo take the Stokes
# port buffers and their hold cells
set lane_band_rows 8
set register_band 7.56
set sram_back_gap 0.864
set sram_channel_track_share 0.5
set sram_channel_layers {M3 M5}
set horizontal_pin_layer M4
set vertical_pin_layer M5
set routing_layers M2-M7
set clock_routing_layers M4-M7
set reserved_layer M7
set reserved_track_period 3

# spare cells, a cluster of 13 cells (1.152 um2) about every 20 um, clear of the lanes by their halo
set spare_pitch 20.0
set spare_reach 20.0
set spare_macro_margin $lane_halo
set spare_cluster_area 1.152

# power grid
set rail_width 0.018
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 1.0}
# the SRAMs' M4 rails reach the grid over M5 straps of their own, at the pitch that brought the static drop at
# the SRAM pins from 2.12 % to 1.58 %
set strap_sram_m5 {width 0.12 spacing 0.072 pitch 2.16 offset 0.5}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 1.0}
# the reserved M7 tracks lie 0.192 um apart; at a pitch of 10.8 um each VDD and VSS pair closed 7 or 8 of them by
# its phase, and 1,031 of 1,207 stayed open (85.42%). At 55 reserved pitches (10.56 um) every pair has one phase,
# and from this offset the gap between VDD and VSS holds a reserved track, so a pair closes 6; 22 pairs reach to
# 1.7 um of the core's east edge, by the north-east SRAM, where a pitch of 10.752 um with 21 pairs gave VSS 2.01%
set strap_m7 {width 0.544 spacing 0.256 pitch 10.56 offset 3.984}
# in the outline of release 1.3 the last VSS strap on M8 lay 17 um below the core's north edge, and the static
# drop on VSS read 2.04% at the north-east SRAM; the straps start 6 um higher at the same pitch, so that each
# supply's first and last straps lie 10 to 14 um inside the core (VSS 1.68%, VDD 1.51%)
set strap_m8 {width 1.6 spacing 1.0 pitch 21.6 offset 10.0}
set strap_m9 {width 1.6 spacing 1.0 pitch 21.6 offset 4.0}
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114

# scan
set scan_enable_port scan_en
set non_scan_flops {*u_reset_sync.u_stage*}
set expected_plain_flops 2
set scan_in_ports {}
set scan_out_ports {}
for {set chain 32} {$chain < 40} {incr chain} {
  lappend scan_in_ports "scan_in\[$chain\]"
  lappend scan_out_ports "scan_out\[$chain\]"
}
set max_chain_length 400

# placement
set placement_density 0.60

# clock tree
# the divider flops' other loads receive their value 70% of a tree late, as in the 1.2 GHz grade. In the
# outline of release 1.3 the stitch put u_clocks.align_stage2 behind u_clocks.quarter_count[1], a divider flop
# clocked ahead of the tree, and hold repair could not pad the 277 ps that the path missed by at SS on the load
# net that the register bank's reads of the count share
set divider_load_share 0.7

# another speed grade (GRADE in the environment) builds its own rtl copy against its own constraints, in a
# folder of its own
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
  source $root/flow/svr_top/grade_$::env(GRADE).tcl
}
