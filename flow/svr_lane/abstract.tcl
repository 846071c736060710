# the lane's outline, pins and supply straps are fixed at its floorplan, so this abstract and an
# ideal-clock timing view at SS serve to place the top before the lane is routed

source [file join [file dirname [info script]] .. common setup.tcl]
source $root/flow/svr_lane/settings.tcl

read_libraries
read_db $build_dir/floorplan/$design.odb
read_constraints $views_sdc

set abstract_dir $::env(LANE_ABSTRACT)
file mkdir $abstract_dir
write_abstract_lef -bloat_occupied_layers $abstract_dir/$design.lef
write_timing_model -library_name ${design}_ss $abstract_dir/${design}_ss.lib
