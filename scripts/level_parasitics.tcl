# LEVEL, DEF and SPEF name the level, its layout and the file to write; STAGE is place or final; LANE_VIEWS is
# the folder of the lane's abstract in the build under check

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/common/kit.tcl
source $root/flow/$::env(LEVEL)/settings.tcl
set_thread_count $::env(THREADS)

# the settings name the lane's views of the flow's own build, which need not be the build under check
if {[info exists lane_views]} {
  set extra_lefs [string map [list $lane_views $::env(LANE_VIEWS)] $extra_lefs]
  set extra_libs [string map [list $lane_views $::env(LANE_VIEWS)] $extra_libs]
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $extra_lefs] {
  read_lef $lef
}
foreach lib [concat [kit_libs SS] $extra_libs] {
  read_liberty $lib
}
read_def $::env(DEF)

# a placed layout has no wires yet, so its nets are estimated from the cell positions
file mkdir [file dirname $::env(SPEF)]
if {$::env(STAGE) eq "place"} {
  source $rc_script
  estimate_parasitics -placement -spef_file $::env(SPEF)
} else {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $::env(SPEF)
}
puts "parasitics: $::env(LEVEL) $::env(STAGE) written to $::env(SPEF)"
