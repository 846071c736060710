# the timing views leave out the clock port's driving cell, which write_timing_model would add to every arc
set ::svr_lane_views 1
source [file join [file dirname [info script]] svr_lane_1g2.func.sdc]
unset ::svr_lane_views
