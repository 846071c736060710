source [file join [file dirname [info script]] .. common setup.tcl]
source $root/flow/svr_top/backend.tcl
source $root/flow/svr_top/reports.tcl

read_top_libraries
read_db $build_dir/$routed_stage/$design.odb
set ::clock_tree_built 1
read_top_modes
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}
set report_dir $build_dir/final/reports
file mkdir $report_dir

# fill and supplies
filler_placement $fill_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement

# the database and DEF are written before extraction
save_stage $build_dir/final $design
write_verilog $build_dir/final/$design.v

# checks
drt::check_drc -output_file $report_dir/drc.rpt
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $report_dir/power_grid_$net.rpt
}

# timing on extracted parasitics
# the kit gives M8 and M9 no resistance, which the grid's straps there need for any drop analysis
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final/$design.spef
read_spef $build_dir/final/$design.spef
stage_reports $report_dir
report_wire_length -summary > $report_dir/wire_length.rpt
