source [file join [file dirname [info script]] .. common setup.tcl]
source $root/flow/svr_top/backend.tcl
source $root/flow/svr_top/reports.tcl

read_top_libraries
read_db $build_dir/route/$design.global.odb
set ::clock_tree_built 1
read_top_modes
set_dont_use $layout_dont_use
unset_dont_use $hold_delay_cells
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}
set report_dir $build_dir/route/reports

# the guides of the repaired placement, as judged by the global stage
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
dict for {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $report_dir/congestion_final.rpt

lassign [split $routing_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $report_dir/drc.rpt -verbose 1

# hold on the routed wires
# the shift mode's fabric tree is balanced at SS and comes about 20 ps early at FF, which routing can turn
# into a hold miss on a crossing into the fabric synchronizers; such ends get hold cells and are routed again
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/route/$design.spef
read_spef $build_dir/route/$design.spef
set routed_hold [worst_slack -min]
puts [format "route: hold %.1f ps on the routed wires" $routed_hold]
set repair_options {}
if {[info exists ::env(REPAIR_DESIGN_OPTIONS)]} {
  set repair_options $::env(REPAIR_DESIGN_OPTIONS)
}
if {$routed_hold < $routed_hold_margin} {
  global_route -start_incremental
  repair_timing -hold -hold_margin $routed_hold_margin {*}$hold_options
  repair_design {*}$repair_options
  detailed_placement
  global_route -end_incremental
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $report_dir/drc_repaired.rpt -verbose 1
}

save_stage $build_dir/route $design
