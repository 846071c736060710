# 1.2 GHz grade
set build_dir $root/build/1g2/svr_top
set rtl_dir $root/build/1g2/src/rtl
set sdc_file $root/constraints/svr_top_1g2.func.sdc
set views_sdc $root/constraints/svr_top_1g2.views.sdc
set lane_build_dir $root/build/1g2/svr_lane
set lane_views $lane_build_dir/views
if {[info exists ::env(LANE_ABSTRACT)]} {
  set build_dir $root/build/ci/1g2/svr_top
  set lane_views $::env(LANE_ABSTRACT)
}
set extra_lefs [list $sram_lef $lane_views/svr_lane.lef]
set extra_libs [list $sram_lib $lane_views/svr_lane_ss.lib]

# floorplan
# the outline follows the grade's own area; the first pass routed the strip's cells at 1.25 times their
# synthesized area, where 1.10 had been allowed, and reached 55.3% of the free area
unset frozen_core
set placement_growth 1.25

# clock tree
# the divider flops' other loads receive their value 70% of a tree late, so that hold repair pads mostly the
# divider's own branch; the first pass padded logic shared with the register bank's transfer from
# u_clocks.align_stage2 and lost 150 ps of setup there, at 80% the register bank's reads of the quarter
# count missed setup by 49 ps, and at 60% own_quarter_phase kept a hold miss of 17 ps that repair could not
# pad without its setup path from align_stage2
set divider_load_share 0.7

# routing
# the first pass of the grade met setup 16 ps better after detailed routing than at global route, and the last
# misses are closed on the routed database
set grade_global_setup_limit 40
