# derivative RF128: the top on eight 128x64 register files at 1.0 GHz, with four of the 1.0 GHz grade's lanes
set build_dir $root/build/rf128/svr_top
set rtl_dir $root/build/rf128/src/rtl
set sdc_file $root/constraints/svr_top_rf128.func.sdc
set views_sdc $root/constraints/svr_top_rf128.views.sdc
if {[info exists ::env(LANE_ABSTRACT)]} {
  set build_dir $root/build/ci/rf128/svr_top
}
set sram_master fakeregfile_128x64
set sram_lef $platform_dir/lef/$sram_master.lef
set sram_lib $lib_dir/$sram_master.lib
set extra_lefs [list $sram_lef $lane_views/svr_lane.lef]
set extra_libs [list $sram_lib $lane_views/svr_lane_ss.lib]
set synthesis_libs [list $sram_lib]

# floorplan
# the outline is derived from the 52% rule with the derivative's own cells and macros. Placement grew the
# derivative's cells by less than the 1.0 GHz top's 10%, since the staging register, the mask ties and the
# test-mode selection take no repairs: at 1.10 it placed at 49.2% and routed at 51.3% of the free area
unset frozen_core
set placement_growth 1.05
set shift_sdc $root/constraints/svr_top_rf128.shift.sdc
# each group's 512 blk_data pins need 49 um at two M5 tracks, more than the 47.5 um of a group of two pairs,
# so they lie over a span of 55 um at the group's end of the north edge
set block_pin_span 55.0
# with the lanes in a 216 um core the channels come to about 4.3 um, so the two at the ends of the row hold
# about 1 um beside the lanes' halo, which no spare cluster fits (1.51 um in three rows)
set end_channel_blockage 1
# the 128x64 macro's M4 rails start 0.024 um from its pin ends (0.072 um on the 64x64), so a via dropped on a
# pin meets the rail; without cells at the pin edge, the router reaches the pins on M4. Cells crowding the
# pins of the inner pairs left 578 violations that detailed routing could not clear
set sram_pin_keepout 1.08
# an M5 track inside a pin's 0.024 um let the router drop a via on it, whose M4 enclosure met the rail, at
# the one macro where the track fell so (315 violations); the macros keep their pin columns between M5 tracks
set sram_pin_clear_layer M5
set sram_pin_depth 0.024
# with the pins between M5 tracks the router still dropped a via on the track 0.012 um east of a pin of SRAM 7,
# inside the macro, and its M4 met the rail (sign-off's routing rules, which the router's own check passed), so
# M5 is obstructed over the 0.06 um of each macro's pin edge
set sram_pin_via_keepout {M5 0.06}

# power grid
# with the 1.0 GHz top's M9 offset the last VSS strap ended 15.4 um inside the core's east edge, and the static
# drop on VSS read 2.006% at the north-east SRAM; from this offset the first VDD and the last VSS strap lie
# 8 to 10 um inside the core's west and east edges (1.62% at the wider die of release 1.5's first outline)
dict set strap_m9 offset 10.1
# the 1.0 GHz top's M7 offset left the last pair 2.4 um west of SRAM 7, which no M7 strap then crossed, and VDD
# dropped 2.11% at it; 12 reserved pitches less put a pair over it, with the same phase to the reserved tracks
dict set strap_m7 offset 1.68

# routing
# the last misses are closed on the routed database, and the finishing stage starts from the closing stage's
# database: reading the routed one, it had dropped every repair of the closing stage (115 hold buffers)
set routed_stage close
# in shift at FF, flat timing read the lanes' sums into the tracker's input registers 10 ps short of hold
# (u_lane1 sum_s1[3] to u_tracker.input_s1[15]), where the top alone, timing each lane by its view, met it by
# 12.9 ps: the lane's view gives the function's clock-to-output of the sums, 120.7 ps through the lane's quarter
# divider, and in shift the lane's quarter clock bypasses the divider, 23 ps earlier. So the closing stage keeps
# 28 ps of hold uncertainty at those registers in shift, 20 ps more than the constraints, as the 1.2 GHz grade does
set close_hold_extra {shift {u_tracker.input_*/CLK} 28}
