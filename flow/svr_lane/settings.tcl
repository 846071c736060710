set design svr_lane
set build_dir $root/build/svr_lane
set sdc_file $root/constraints/svr_lane.func.sdc
set extra_lefs {}
set extra_libs {}
set partition_masters {}

# synthesis
# the stage-2 sums missed clk_sample by 70 ps at placement when built against the constraints' own derate
set synthesis_late_derate 1.15
set synthesis_libs {}
set synthesis_blackboxes {}

# floorplan
# taps and repairs added 3% to the synthesized area at the first placement
set placement_growth 1.03
set target_utilization 0.58
# four lanes of this shape, channels of about 8 um and the top's strip fill a 2:1 die
set aspect_ratio 1.15
set core_margin 1.08
set pin_layer M5
set routing_layers M2-M6
set clock_routing_layers M4-M6

# power grid
set rail_width 0.018
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 1.0}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 1.0}

# scan
set scan_enable_port scan_en
set non_scan_flops {*u_reset_sync.u_stage*}
set expected_plain_flops 0
set scan_in_ports {}
set scan_out_ports {}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend scan_in_ports "scan_in\[$chain\]"
  lappend scan_out_ports "scan_out\[$chain\]"
}
set max_chain_length 400

# placement
set placement_density 0.65
