set design svr_lane
set build_dir $root/build/svr_lane
set rtl_dir $root/rtl
set sdc_file $root/constraints/svr_lane.func.sdc
set other_modes [dict create shift $root/constraints/svr_lane.shift.sdc]
set views_sdc $root/constraints/svr_lane.views.sdc
set extra_lefs {}
set extra_libs {}
set partition_masters {}

# synthesis
# the stage-2 sums missed clk_sample by 70 ps at placement when built against the constraints' own derate
set synthesis_late_derate 1.15
set synthesis_libs {}
set synthesis_blackboxes {}

# floorplan
# taps and repairs added 3% to the synthesized area at placement, and routing and hold repair another 4%;
# the outline is taken between the two, so that the lane places at about 56.5% and routes at about 59%
set placement_growth 1.044
set target_utilization 0.58
# four lanes of this shape, channels of about 8 um and the top's strip fill a 2:1 die
set aspect_ratio 1.15
set core_margin 1.08
# rows and sites of release 1.3's outline, derived with the spares in
set frozen_core {203 882}
set pin_layer M5
set routing_layers M2-M6
set clock_routing_layers M4-M6

# spare cells, a cluster of 13 cells (1.152 um2) about every 15 um
set spare_pitch 15.0
set spare_reach 15.0
set spare_macro_margin 0.0
set spare_cluster_area 1.152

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

# ports
# a hold cell, barred elsewhere, buffers the ports: its 30 ps at the fast corner is the hold that the 0 ns input
# minimums ask for (coef_data in func, every input in shift), where a buffer with a hold buffer behind it took
# 0.6 % more of the core
set port_buffer HB3xp67_ASAP7_75t_R

# clock tree
set clock_wire_layer M5
# the gates of the coefficient copies come about 20 ps after a leaf buffer, and with a bound of 20 ps the tree
# split their branches into 30 leaves of about 10 registers (68 buffers); from 30 ps on it builds 57
set clock_max_skew 30
# leaves drive up to 64 registers with edges of at most 55 ps at the slow corner (about 41 ps at the typical
# corner, against sign-off's 60 ps), from buffers of x12 at most; release 1.3's tree of 54 buffers from x10 to
# x24 at 37.5 ps took 0.78 of the lane's 6.27 mW, and edges of 70 ps made the flops dearer than the tree saved
set clock_leaf_slew 55
set clock_cluster_size 64
set clock_tree_buffers {BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_root_port clk_sample
set clock_root_cells {u_clocks.count* u_clocks.hold* u_clocks.u_quarter_mux.*}
# each divider's clock register is fed from the clock port ahead of the tree, and its path to the root mux is
# sized up, so that clk_quarter reaches its registers with clk_sample (register, mux, masters from register to mux)
set clock_dividers {
  {{u_clocks.count\[1\]$_DFF_P_} u_clocks.u_quarter_mux.u_cell {SDFHx4_ASAP7_75t_SL INVx3_ASAP7_75t_SL AO22x2_ASAP7_75t_SL}}
}

# timing repair from the clock tree on
# the routed lane keeps 10 ps of hold, because its hold paths read 4 to 6 ps worse in flat timing than
# alone; setup keeps 20 ps at the tree for what routing takes
set setup_margin 20
set hold_margin 10
set routed_hold_margin 10
# power recovery on the routed wires keeps the tree stage's 20 ps of setup: with 10 ps it took 12 ps more of
# sign-off's slack for 0.004 mW
set recover_setup_margin 20
# hold repair may use the delay cells, barred elsewhere: with buffers alone, 296 hold buffers took the lane of
# the 1.0 GHz grade to 60.15% of its outline, and with delay cells it routed at 59.91%
set hold_delay_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# routing
set global_route_adjustment 0.25
# largest setup and hold misses at global route from which detailed routing still starts
set global_route_setup_limit 10
set global_route_hold_limit 5

# finishing
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# another speed grade (GRADE in the environment) builds its own rtl copy against its own constraints, in a
# folder of its own
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
  source $root/flow/svr_lane/grade_$::env(GRADE).tcl
}
