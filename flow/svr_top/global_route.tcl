source [file join [file dirname [info script]] .. common setup.tcl]
source $root/flow/svr_top/backend.tcl
source $root/flow/svr_top/reports.tcl

read_top_libraries
read_db $build_dir/cts/$design.odb
set ::clock_tree_built 1
read_top_modes
set_dont_use $layout_dont_use
unset_dont_use $hold_delay_cells
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]
set report_dir $build_dir/route/reports
file mkdir $report_dir

# the floorplan keeps one track in three of the reserved layer free over the whole die
set tech [[ord::get_db] getTech]
set reserved [$tech findLayer $reserved_layer]
set kept 0
foreach obstruction [$block getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] eq $reserved} {
    incr kept
  }
}
set tracks [llength [[$block findTrackGrid $reserved] getGridX]]
puts "route: $kept of $tracks $reserved_layer tracks kept free"
if {$kept < $tracks / $reserved_track_period} {
  error "route: only $kept of $tracks $reserved_layer tracks are kept free"
}

# global route
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
dict for {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $report_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
stage_reports $report_dir/global

# repairs on the global routes
set repair_options {}
if {[info exists ::env(REPAIR_DESIGN_OPTIONS)]} {
  set repair_options $::env(REPAIR_DESIGN_OPTIONS)
}
global_route -start_incremental
repair_design {*}$repair_options
repair_timing -setup -setup_margin $setup_margin -sequence $setup_moves
repair_timing -hold -hold_margin $hold_margin {*}$hold_options
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repaired.rpt -verbose
estimate_parasitics -global_routing
stage_reports $report_dir/repaired

# detailed routing starts only from a global route with timing nearly met
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
if {$setup_slack < -$global_setup_limit || $hold_slack < -$global_hold_limit} {
  error [format "route: setup %.1f ps and hold %.1f ps at global route" $setup_slack $hold_slack]
}
file mkdir $build_dir/route
write_db $build_dir/route/$design.global.odb
