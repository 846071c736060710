# 1.2 GHz grade
set build_dir $root/build/1g2/svr_lane
set rtl_dir $root/build/1g2/src/rtl
set sdc_file $root/constraints/svr_lane_1g2.func.sdc
set views_sdc $root/constraints/svr_lane_1g2.views.sdc

# floorplan
# the outline follows the grade's own area; routing and repair added 13% to the synthesized area of the
# first pass, where 3% had been allowed
unset frozen_core
set placement_growth 1.06
