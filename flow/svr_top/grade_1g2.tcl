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
# rows and sites of release 1.2's outline, which routes within the band with the spares in
set frozen_core {420 4277}

# power grid
# at the grade's workload the signed-off drop read 2.05% on VDD against the limit of 2.0%, all over the SRAM rows.
# With the 1.0 GHz grade's offset the M8 straps fitted six times for VSS and five times for VDD in the grade's
# core, so that VDD's nearest M8 strap lay 20 um below the north edge and M7 carried the SRAMs' current down to
# it. The M8 straps now start 3.3 um lower, at the same pitch, so that each supply has six, and M8 and M9 are as
# wide as the layers allow (2.0 um, from 1.6); the signal routes, which end on M7, are the same
dict set strap_m8 offset 0.9
dict set strap_m8 width 2.0
dict set strap_m9 width 2.0

# placement
# setup repair at 0.833 ns swapped cells to SLVT until the placed top held 25.4% of them (6,239 of 24,561)
# against the limit of 25%; placement now sizes within each cell's threshold voltage, and the repairs after
# the clock tree, which see the tree's real latencies, make the remaining swaps. With release 1.4's lanes the
# tracker's rotation paths came 77 ps short at placement; sizing closed them to 0.3 ps, and buffering then added
# 5,744 cells for margin and took the routed top to 56.21% of its free area, so placement sizes only
set place_repair_options {-skip_vt_swap -skip_buffering}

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
# the divider flop's reads keep hold misses of up to 29 ps at FF at global route, where their setup paths from
# the register bank's transfer leave repair little room; the routed repair and the closing stage take them up
set grade_global_hold_limit 30

# the last misses are closed on the routed database
set routed_stage close
# in shift at FF, flat timing read the lanes' sums into the tracker's input registers up to 17 ps worse than the
# top alone, which times each lane by its view (-6 ps at u_tracker.input_s1[12] from u_lane1), so the closing
# stage keeps 28 ps of hold uncertainty at those registers in shift, 20 ps more than the constraints
set close_hold_extra {shift {u_tracker.input_*/CLK} 28}

# release 1.2's M7 straps leave 1,054 of the grade's 1,226 reserved tracks open (85.97%)
set strap_m7 {width 0.544 spacing 0.256 pitch 10.8 offset 2.0}
