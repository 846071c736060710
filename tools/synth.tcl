# gatesyn tools/synth.tcl LEVEL, with THREADS in the environment

set level [lindex $argv 0]
set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/common/kit.tcl
source $root/flow/$level/settings.tcl
set out_dir $build_dir/synth
file mkdir $out_dir

# slow corner; a macro's view comes last because the first file sets the units
foreach lib [concat [kit_libs SS] $synthesis_libs] {
  read_liberty $lib
}
set_dont_use $dont_use_cells
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
set_thread_count $::env(THREADS)

set sources [glob -nocomplain $rtl_dir/*_pkg.sv]
foreach file [lsort [glob $rtl_dir/*.sv]] {
  if {$file ni $sources} {
    lappend sources $file
  }
}
foreach box $synthesis_blackboxes {
  read_rtl -blackbox $box
}
read_rtl -top $design {*}$sources

# registers keep their names, values and polarity, so that sign-off pairs them with the rtl
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc_file
if {[info exists synthesis_late_derate]} {
  set_timing_derate -late $synthesis_late_derate
}

# wrapper cells stay, clock gates with a constant enable too
set wrapper_cells [get_cells -hierarchical -quiet *u_cell]
if {[llength $wrapper_cells] > 0} {
  set_dont_touch $wrapper_cells
}

synthesize -stages $out_dir/stages
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_estimate > $out_dir/estimate.rpt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/$design.v
