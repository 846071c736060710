source $root/flow/svr_top/settings.tcl

# corners
# setup is repaired at the slow corner and hold at both; the SRAM has one typical view, read at each
set corners {ss ff}
set corner_tags {ss SS ff FF}
set lane_libs [dict create ss $lane_views/svr_lane_ss.lib ff $lane_views/svr_lane_ff.lib]
# the lane's mean register latency behind its clock pin, by corner, from the lane's own final report
set lane_summary $lane_build_dir/final/reports/summary.txt

# the shared reader would give the top the lane's slow view at both corners
proc read_top_libraries {} {
  global corners corner_tags lane_libs sram_lib
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [kit_libs [dict get $corner_tags $corner]] {
      read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $sram_lib
    read_liberty -corner $corner [dict get $lane_libs $corner]
  }
}

# from the tree on, the shift mode is timed and repaired beside func, in scenes shift_ss and shift_ff; the
# constraints are read again once the tree is finished, so that the port delays follow it
if {![info exists shift_sdc]} {
  set shift_sdc $root/constraints/svr_top.shift.sdc
}
set scenes {ss ff shift_ss shift_ff}

proc read_top_modes {} {
  global sdc_file shift_sdc corners corner_tags lane_libs sram_lib rc_script
  set_mode func
  read_sdc $sdc_file
  set_mode shift
  if {![info exists ::shift_scenes]} {
    foreach corner $corners {
      set libs [concat [kit_libs [dict get $corner_tags $corner]] [list $sram_lib [dict get $lane_libs $corner]]]
      define_scene shift_$corner -mode shift -liberty $libs
    }
    set ::shift_scenes 1
  }
  read_sdc -mode shift $shift_sdc
  free_scan_enable
  # flat timing counts the inputs' 0 ns minimum delay in shift from a register arrival about 17 ps earlier
  # than the top's own (OCV on the lanes' clock branch), so the flow repairs those into the top against less
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_input_delay {*}[at_mean_arrival clk_scan] -min [expr {-$::port_hold_guard}] [get_ports $::guarded_inputs]
  }
  set_mode func
  source $rc_script
}

# ports
set port_buffer BUFx2_ASAP7_75t_R
set stokes_port_cell HB1xp67_ASAP7_75t_R
# the AHB inputs' 0 ns minimum delay in shift counts from the mean register arrival, which flat timing takes
# over the lanes' registers too; OCV on the lanes' clock branch puts that about 17 ps before the top's own
# mean, so these inputs take a delay cell as their port buffer
set delayed_inputs {ahb_*}
set port_delay_buffer HB3xp67_ASAP7_75t_R
set port_hold_guard 20
set guarded_inputs {ahb_* scan_in* rst_sample_n}

# clock tree
# the sample clock rises through the middle channel to the centre of the strip, where the dividers sit;
# heights count from the lanes' south or north edge
set clock_input_rise 27.84
set clock_root_rise 4.86
set clock_cell_vt L
set clock_wire_layer M5
set cts_options {}
set lane_trunk_rise 2.16
set lane_driver_rise 1.35
# the SRAM clock pins and the lanes' registers meet the top's registers; the SRAMs' 50 ps hold and the lanes'
# hold on the stokes inputs are met by delay cells on the data side, beside the SRAM pins and in the band of
# rows under the lanes
set sram_clock_lead 0
set lane_clock_lead 0
# in shift, blk_clk leaves as data against the scan clock's mean register, along 600 ps of tree that it
# shares with none of them, so it comes that much after them to cover the derates; flat timing, whose mean
# register counts the lanes' flops, found 100 ps short by 2.7 ps at SS once the tree's balancing target
# was fixed
set forward_clock_delay 120
set sram_gate ICGx4_ASAP7_75t_L
# groups are balanced at the slow corner with the kit's delay cells, barred elsewhere, for the coarse steps
# (the sample registers wait about 250 ps for the divided roots) and buffers for the last ones
set balance_tolerance 12
set coarse_delay 50
set delay_cell HB4xp67_ASAP7_75t_L
set fine_delay_cell BUFx2_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

# timing repair
# the kit's delay cells, barred with the other weak cells, halve the area of hold repair (851 cells and
# 72 um2 against 1,775 and 151 at the tree)
set hold_delay_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
# setup repair keeps to the paths that fail, since a free choice of moves resizes most of the top and adds
# about 6,000 buffers for a few endpoints
# the margins cover what the routed top loses against the tree's estimates, and the 4 to 6 ps that hold
# paths lose in flat timing
set setup_margin 10
set setup_moves sizeup,swap,buffer
set setup_options {}
set hold_margin 15
set routed_hold_margin 10
set hold_options {}

# global routing
# the kit's 0.25 on every layer but the horizontal M4 and M6, which alone overflowed (1 to 3 tracks a gcell) in
# the band over the lanes' north pins, where the pins of all four lanes turn towards the strip
set routing_adjustments {M2 0.25 M3 0.25 M4 0.10 M5 0.25 M6 0.10 M7 0.25}
# detailed routing starts only from a global route with no overflow and timing this near
set global_setup_limit 20
set global_hold_limit 5
# a speed grade may set its own limits in its settings
if {[info exists grade_global_setup_limit]} {
  set global_setup_limit $grade_global_setup_limit
}
if {[info exists grade_global_hold_limit]} {
  set global_hold_limit $grade_global_hold_limit
}

# closing stage on the routed database, where a grade uses one
set close_setup_margin 10
set close_hold_margin 8
if {![info exists routed_stage]} {
  set routed_stage route
}

# finishing
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
