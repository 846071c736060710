# sample clock
create_clock -name clk_sample -period 1000 [get_ports clk_sample]

# divided clocks are created on the root muxes after the divider registers, because a clock on a register's own output stops the tree builder
create_generated_clock -name clk_half -source [get_ports clk_sample] -divide_by 2 [get_pins u_clocks.u_half_mux.u_cell/Y]
create_generated_clock -name clk_quarter -source [get_ports clk_sample] -divide_by 4 [get_pins u_clocks.u_quarter_mux.u_cell/Y]

# forwarded half-rate clock, the reference of the block output
create_generated_clock -name clk_half_out -source [get_pins u_clocks.u_half_mux.u_cell/Y] -master_clock clk_half -divide_by 1 [get_ports blk_clk]

set sample_family [get_clocks {clk_sample clk_half clk_quarter clk_half_out}]
set_clock_uncertainty -setup 30 $sample_family
# setup uncertainty is 3% of the capture period within a clock, and 3% of the sample period across ratios
set_clock_uncertainty -setup 60 -from [get_clocks clk_half] -to [get_clocks {clk_half clk_half_out}]
set_clock_uncertainty -setup 120 -from [get_clocks clk_quarter] -to [get_clocks clk_quarter]
set_clock_uncertainty -hold 8 $sample_family

# fabric clock
create_clock -name clk_fabric -period 2500 [get_ports clk_fabric]
set_clock_uncertainty -setup 75 [get_clocks clk_fabric]
set_clock_uncertainty -hold 8 [get_clocks clk_fabric]

# the test controls are held low in functional mode so that every root mux passes its functional clock
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the SRAM has a typical view only, so it is derated 10% at every corner
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

source /opt/signoff/sdc.tcl
set sample_edge [at_mean_arrival clk_sample]
set fabric_edge [at_mean_arrival clk_fabric]

# stokes input, south
set stokes_inputs [get_ports {stokes_data[*] stokes_valid[*]}]
set_input_delay {*}$sample_edge -max 400 $stokes_inputs
set_input_delay {*}$sample_edge -min 50 $stokes_inputs

# block output, north, timed from the blk_clk pin
set block_outputs [get_ports {blk_data[*] blk_valid blk_start}]
set_output_delay -clock clk_half_out -max 900 $block_outputs
set_output_delay -clock clk_half_out -min 50 $block_outputs

# ahb-lite slave, west
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready ahb_hresetn}]
set_input_delay {*}$fabric_edge -max 1200 $ahb_inputs
set_input_delay {*}$fabric_edge -min 0 $ahb_inputs
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_output_delay {*}$fabric_edge -max 1200 $ahb_outputs
set_output_delay {*}$fabric_edge -min 0 $ahb_outputs

# test ports
set test_inputs [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$sample_edge -max 400 $test_inputs
set_input_delay {*}$sample_edge -min 0 $test_inputs
set_output_delay {*}$sample_edge -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$sample_edge -min 0 [get_ports {scan_out[*]}]

# datapath reset
# rst_sample_n is asynchronous and enters through the two-flop reset synchronizer, so it is bounded to one sample period with no hold check
set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_sample_n]
set_false_path -hold -from [get_ports rst_sample_n]

# fabric and sample crossings
# the handshake synchronizes request, acknowledge and the status levels and qualifies the held payload, so each crossing is bounded to the capturing clock's period
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_fabric] -to [get_clocks clk_sample]
set_max_delay -ignore_clock_latency 2500 -from [get_clocks clk_sample] -to [get_clocks clk_fabric]
# hold between unrelated edges has no meaning across a synchronizer
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_sample]
set_false_path -hold -from [get_clocks clk_sample] -to [get_clocks clk_fabric]
