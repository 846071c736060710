source [file join [file dirname [info script]] .. .. flow common setup.tcl]
source $root/flow/svr_top/backend.tcl
source $root/flow/svr_top/reports.tcl

if {![info exists ::env(ECO3_DIR)]} {
  error "eco3: ECO3_DIR is not set"
}
set eco_dir [file normalize $::env(ECO3_DIR)]
read_top_libraries
read_db $eco_dir/route/$design.odb
set ::clock_tree_built 1
read_top_modes
# the block outputs' multicycle from the enable, which names a net of eco3
set_mode func
read_sdc $root/constraints/svr_top_eco3.func.sdc
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}
set block [ord::get_db_block]
set report_dir $eco_dir/final/reports
file mkdir $report_dir

# the fill of the start stays as it is, since no cell moved
save_stage $eco_dir/final $design
write_verilog $eco_dir/final/$design.v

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
write_spef $eco_dir/final/$design.spef
read_spef $eco_dir/final/$design.spef
stage_reports $report_dir
report_wire_length -summary > $report_dir/wire_length.rpt

# the new paths: into and out of the spare flop, through the spare gates, and into the flop that now follows it
# on its chain
set file [open $eco_dir/route/spares_used.csv]
gets $file
set flop ""
set gate_outputs {}
while {[gets $file line] >= 0} {
  lassign [split $line ,] cluster name master
  if {[string match SDFH* $master]} {
    set flop $name
  } elseif {![string match TIE* $master]} {
    lappend gate_outputs [sta::find_pin $name/Y]
  }
}
close $file
set following ""
foreach iterm [[[[$block findInst $flop] findITerm QN] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    set following [[$iterm getInst] getName]
  }
}
set groups [dict create \
  into_flop [list -to [list [sta::find_pin $flop/D] [sta::find_pin $flop/SI]]] \
  from_flop [list -from [sta::find_pin $flop/CLK]] \
  gates [list -through $gate_outputs] \
  following_flop [list -to [sta::find_pin $following/SI]]]
set table [open $report_dir/new_paths.txt w]
puts $table [format "%-9s %-6s %-15s %9s  %s" scene check paths slack_ps endpoint]
set misses 0
foreach scene $scenes {
  set_mode [expr {[string match shift_* $scene] ? "shift" : "func"}]
  foreach side {max min} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    dict for {group options} $groups {
      set paths [find_timing_paths -path_delay $side -scenes $scene {*}$options -group_path_count 1 -sort_by_slack]
      if {[llength $paths] == 0} {
        puts $table [format "%-9s %-6s %-15s %9s" $scene $check $group -]
        continue
      }
      set path [lindex $paths 0]
      if {[get_property $path slack] < 0} {
        incr misses
      }
      puts $table [format "%-9s %-6s %-15s %9.1f  %s" $scene $check $group [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
    }
    report_checks -path_delay $side -scenes $scene -through $gate_outputs -group_path_count 3 \
      -fields {fanout capacitance slew} > $report_dir/${check}_new_$scene.rpt
  }
}
set_mode func
close $table
set file [open $report_dir/new_paths.txt]
puts "eco3: new paths\n[string trimright [read $file]]"
close $file

# no spare may serve as a delay, so a miss is mended by another choice of spares or nets
if {$misses > 0} {
  error "eco3: $misses groups of new paths miss setup or hold, see $report_dir/new_paths.txt"
}
