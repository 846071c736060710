# one corner a session (CORNER is SS, TT or FF), so that no view takes another corner's delays

source [file join [file dirname [info script]] .. common setup.tcl]
source $root/flow/svr_lane/settings.tcl

set corner $::env(CORNER)
foreach lib [kit_libs $corner] {
  read_liberty $lib
}
read_db $build_dir/final/$design.odb
set ::clock_tree_built 1
read_constraints $views_sdc
read_spef $build_dir/final/$design.spef

set view_dir $build_dir/views
file mkdir $view_dir
write_timing_model -library_name ${design}_[string tolower $corner] $view_dir/${design}_[string tolower $corner].lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
