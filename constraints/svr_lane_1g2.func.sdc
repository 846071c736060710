# clocks
create_clock -name clk_sample -period 833.3 [get_ports clk_sample]

# the quarter-rate clock is created on the root mux after the /4 register, because a clock on the register's own output stops the tree builder
create_generated_clock -name clk_quarter -source [get_ports clk_sample] -divide_by 4 [get_pins u_clocks.u_quarter_mux.u_cell/Y]

set_clock_uncertainty -setup 25 [get_clocks {clk_sample clk_quarter}]
# setup uncertainty is 3% of the capture period within a clock, and 3% of the sample period across ratios
set_clock_uncertainty -setup 100 -from [get_clocks clk_quarter] -to [get_clocks clk_quarter]
set_clock_uncertainty -hold 8 [get_clocks {clk_sample clk_quarter}]

# the test controls are held low in functional mode so that the root mux passes the divided clock
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
# the timing views set svr_lane_views to leave the clock port undriven
if {![info exists ::svr_lane_views] || !$::svr_lane_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk_sample]
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [delete_from_list [all_inputs] [get_ports clk_sample]]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

source /opt/signoff/sdc.tcl
set sample_edge [at_mean_arrival clk_sample]
set quarter_edge [at_mean_arrival clk_quarter]

# stokes input, south
# the die's 400 ps and 70 ps for the top's port buffer, a delay cell where shift hold needs one, and its wires
set stokes_inputs [get_ports {stokes_data[*] stokes_valid}]
set_input_delay {*}$sample_edge -max 470 $stokes_inputs
set_input_delay {*}$sample_edge -min 50 $stokes_inputs

# coefficients from the tracker, 0.20 ns of the 0.635 ns that the crossing's shares take
set_input_delay {*}$sample_edge -max 633 [get_ports {coef_data[*]}]
set_input_delay {*}$sample_edge -min 0 [get_ports {coef_data[*]}]

# reset and phase, each to one register at the pin
set_input_delay {*}$sample_edge -max 633 [get_ports {rst_n phase_align}]
set_input_delay {*}$sample_edge -min 0 [get_ports {rst_n phase_align}]

# fields and phase to the top
set sample_outputs [get_ports {field_data[*] field_valid quarter_phase}]
set_output_delay {*}$sample_edge -max 583 $sample_outputs
set_output_delay {*}$sample_edge -min 0 $sample_outputs

# stokes sums to the tracker
set sum_outputs [get_ports {sum_s0[*] sum_s1[*] sum_s2[*] sum_s3[*] sum_full}]
set_output_delay {*}$quarter_edge -max 3033 $sum_outputs
set_output_delay {*}$quarter_edge -min 0 $sum_outputs

# test ports
set test_inputs [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$sample_edge -max 375 $test_inputs
set_input_delay {*}$sample_edge -min 0 $test_inputs
set_output_delay {*}$sample_edge -max 375 [get_ports {scan_out[*]}]
set_output_delay {*}$sample_edge -min 0 [get_ports {scan_out[*]}]
