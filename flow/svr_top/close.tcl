source [file join [file dirname [info script]] .. common setup.tcl]
source $root/flow/svr_top/backend.tcl
source $root/flow/svr_top/reports.tcl

read_top_libraries
read_db $build_dir/route/$design.odb
set ::clock_tree_built 1
read_top_modes
set_dont_use $layout_dont_use
unset_dont_use $hold_delay_cells
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}
# registers whose hold the closing stage keeps further in hand than the constraints ask, in one mode
# (close_hold_extra: the mode, a pattern of clock pins and the hold uncertainty there)
if {[info exists close_hold_extra]} {
  lassign $close_hold_extra mode pattern uncertainty
  set_mode $mode
  set_clock_uncertainty -hold $uncertainty [get_pins $pattern]
  set_mode func
}
set report_dir $build_dir/close/reports
file mkdir $report_dir
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
lassign [split $routing_layers -] bottom_layer top_layer

# timing on the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $report_dir/before.spef
read_spef $report_dir/before.spef
stage_reports $report_dir/before
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
puts [format "close: setup %.1f ps and hold %.1f ps on the routed wires" $setup_before $hold_before]

# the last misses
# sizing and buffers on the failing paths alone, legalized among the routed cells, and the touched nets routed
# again; a layout that meets both checks passes through unchanged
if {$setup_before < $close_setup_margin || $hold_before < $close_hold_margin} {
  global_route -start_incremental
  repair_timing -setup -setup_margin $close_setup_margin -sequence $setup_moves {*}$setup_options
  repair_timing -hold -hold_margin $close_hold_margin {*}$hold_options
  repair_design {*}[expr {[info exists ::env(REPAIR_DESIGN_OPTIONS)] ? $::env(REPAIR_DESIGN_OPTIONS) : ""}]
  detailed_placement
  global_route -end_incremental
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $report_dir/drc.rpt -verbose 1
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $report_dir/after.spef
  read_spef $report_dir/after.spef
  stage_reports $report_dir/after
  puts [format "close: setup %.1f ps and hold %.1f ps after the repair" [worst_slack -max] [worst_slack -min]]
}

save_stage $build_dir/close $design
