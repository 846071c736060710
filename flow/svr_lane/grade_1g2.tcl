# 1.2 GHz grade
set build_dir $root/build/1g2/svr_lane
set rtl_dir $root/build/1g2/src/rtl
set sdc_file $root/constraints/svr_lane_1g2.func.sdc
set views_sdc $root/constraints/svr_lane_1g2.views.sdc

# floorplan
# rows and sites of release 1.2's outline, which routes within the band with the spares in
set frozen_core {207 899}

# power recovery keeps 45 ps of setup in the grade: the lane's timing view takes the gated branches' later
# arrival into its minimum period, which came to 836.6 ps against the period of 833.3 ps when recovery spent
# setup down to 20 ps (819.7 ps with 45)
set recover_setup_margin 45
