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
