# 1.2 GHz grade
set build_dir $root/build/1g2/svr_lane
set rtl_dir $root/build/1g2/src/rtl
set sdc_file $root/constraints/svr_lane_1g2.func.sdc
set views_sdc $root/constraints/svr_lane_1g2.views.sdc

# floorplan
# rows and sites of release 1.2's outline, which routes within the band with the spares in
set frozen_core {207 899}
