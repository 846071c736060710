# worst setup at SS of the path classes that judge the floorplan, on a saved stage (STAGE: place, or route for
# the global route's database), into that stage's reports
source [file join [file dirname [info script]] .. common setup.tcl]
source $root/flow/svr_top/backend.tcl

set stage $::env(STAGE)
read_top_libraries
if {$stage eq "route"} {
  read_db $build_dir/route/$design.global.odb
  set ::clock_tree_built 1
  read_top_modes
  set_routing_layers -signal $routing_layers -clock $clock_routing_layers
  dict for {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route
  estimate_parasitics -global_routing
} else {
  read_db $build_dir/$stage/$design.odb
  read_constraints $sdc_file
  source $rc_script
  estimate_parasitics -placement
}

set classes [list \
  tracker_recurrence [list -from [get_cells u_tracker.rotation_*] -to [get_cells u_tracker.rotation_*]] \
  coefficient_broadcast [list -to [get_pins u_lane*/coef_data*]] \
  lane1_write_words [list -through [get_pins u_lane1/field_data*] -to [get_cells u_framer.input_data*]] \
  lane2_write_words [list -through [get_pins u_lane2/field_data*] -to [get_cells u_framer.input_data*]] \
  sram_reads [list -from [get_cells u_framer.g_rf128.*u_macro]] \
  staging [list -to [get_pins u_framer.g_rf128.staging*/D]] \
  reader_copy [list -to [get_pins u_framer.g_rf128.copy_*/D]] \
  read_enables [list -to [get_pins u_framer.g_rf128.*u_cell/ENA]]]
set out [open $build_dir/$stage/reports/paths.txt w]
foreach {name options} $classes {
  set paths [find_timing_paths {*}$options -path_delay max -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    puts $out [format "%-22s no path" $name]
    continue
  }
  set path [lindex $paths 0]
  puts $out [format "%-22s %8.1f ps  %s -> %s" $name [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $out
