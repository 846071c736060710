source [file join [file dirname [info script]] svr_top_rf128.func.sdc]

# lane dividers
# read flat, each lane's own /4 is a clock of its own, created like the top's on the root mux after the divider register
foreach lane {0 1 2 3} {
  create_generated_clock -name clk_quarter_lane$lane -source [get_ports clk_sample] -divide_by 4 [get_pins u_lane$lane/u_clocks.u_quarter_mux.u_cell/Y]
  set_clock_uncertainty -setup 30 [get_clocks clk_quarter_lane$lane]
  set_clock_uncertainty -hold 8 [get_clocks clk_quarter_lane$lane]
}
# the lanes' quarter-rate clocks are in phase with the top's, so their sums take the same-clock 3%
set lane_quarters [get_clocks clk_quarter_lane*]
set_clock_uncertainty -setup 120 -from $lane_quarters -to [concat $lane_quarters [get_clocks clk_quarter]]
