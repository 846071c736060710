# LEVEL names the settings under flow/

source [file join [file dirname [info script]] setup.tcl]
source $root/flow/$::env(LEVEL)/settings.tcl
source $root/flow/common/summary.tcl

read_corner_libraries
read_db $build_dir/recover/$design.odb
set ::clock_tree_built 1
read_modes
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}
set report_dir $build_dir/final/reports
file mkdir $report_dir

# the kit's technology LEF has no antenna rules, so any violation found here is a fault of the flow
set antennas [check_antennas -report_file $report_dir/antenna.rpt]
if {$antennas > 0} {
  error "finish: $antennas antenna violations"
}

# fill and supplies
filler_placement $fill_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement

# the database and DEF are written ahead of extraction, which drops the router's patches
save_stage $build_dir/final $design
write_verilog $build_dir/final/$design.v

# checks and timing on extracted parasitics
drt::check_drc -output_file $report_dir/drc.rpt
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $report_dir/power_grid_$net.rpt
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final/$design.spef
foreach scene [concat {*}[dict values [scene_names]]] {
  read_spef -corner $scene $build_dir/final/$design.spef
}
write_summary $report_dir/summary.txt
report_clock_latency > $report_dir/clock_latency.rpt
report_clock_skew > $report_dir/clock_skew.rpt
report_checks -group_path_count 5 -format full_clock_expanded > $report_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $report_dir/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt
report_wire_length -summary > $report_dir/wire_length.rpt
