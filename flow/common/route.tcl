# LEVEL names the settings under flow/

source [file join [file dirname [info script]] setup.tcl]
source $root/flow/$::env(LEVEL)/settings.tcl
source $root/flow/common/summary.tcl

read_corner_libraries
read_db $build_dir/cts/$design.odb
set ::clock_tree_built 1
read_modes
set_dont_use $layout_dont_use
set hold_options {}
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}
set report_dir $build_dir/route/reports
file mkdir $report_dir

# global route
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
set_global_routing_layer_adjustment $routing_layers $global_route_adjustment
global_route -verbose -congestion_report_file $report_dir/congestion.rpt
estimate_parasitics -global_routing
write_summary $report_dir/global.txt

# repairs on the global routes
set repair_options {}
if {[info exists ::env(REPAIR_DESIGN_OPTIONS)]} {
  set repair_options $::env(REPAIR_DESIGN_OPTIONS)
}
global_route -start_incremental
repair_design {*}$repair_options
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin {*}$hold_options
set_dont_use $hold_delay_cells
detailed_placement
global_route -end_incremental -verbose -congestion_report_file $report_dir/congestion_repaired.rpt
estimate_parasitics -global_routing
write_summary $report_dir/global_repaired.txt

# detailed routing starts only from a clean global route with timing nearly met
if {[worst_slack -max] < -$global_route_setup_limit || [worst_slack -min] < -$global_route_hold_limit} {
  error "route: setup [worst_slack -max] ps and hold [worst_slack -min] ps at global route, beyond the limits for detailed routing"
}
lassign [split $routing_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $report_dir/drc.rpt

# repairs on extracted wires, where the layout tool's hooks give them
if {[info procs repair_routed] ne ""} {
  unset_dont_use $hold_delay_cells
  repair_routed $bottom_layer $top_layer
}

save_stage $build_dir/route $design
