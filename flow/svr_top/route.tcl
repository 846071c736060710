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

save_stage $build_dir/route $design
