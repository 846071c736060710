# LEVEL names the settings under flow/

source [file join [file dirname [info script]] setup.tcl]
source $root/flow/$::env(LEVEL)/settings.tcl
source $root/flow/common/summary.tcl

read_corner_libraries
read_db $build_dir/route/$design.odb
set ::clock_tree_built 1
read_modes
set_dont_use $layout_dont_use
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}
set report_dir $build_dir/recover/reports
file mkdir $report_dir
set block [ord::get_db_block]
set db [ord::get_db]
lassign [split $routing_layers -] bottom_layer top_layer

# timing on the routed wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/recover/routed.spef
read_spef $build_dir/recover/routed.spef
write_summary $report_dir/before.txt

# cells on paths with slack beyond the margin downsized
global_route -start_incremental
repair_timing -recover_power 100 -setup_margin $recover_setup_margin

# worst slack of the paths through a set of pins, over every scene
proc worst_through {pins delay} {
  set paths [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

# cells of a lower threshold voltage go back to RVT where their paths keep both margins: an LVT
# or SLVT cell takes 5 to 11% more energy a transition than its RVT twin, and the flavours share one footprint,
# so no cell moves and no wire changes
set candidates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.+)_ASAP7_75t_(L|SL)$} $master -> base] || [$inst isDoNotTouch]
      || [[$inst getMaster] isSequential] && ![regexp {^(SDFH|DFFHQN)} $master]} {
    continue
  }
  set twin [$db findMaster ${base}_ASAP7_75t_R]
  if {$twin eq "NULL"} {
    continue
  }
  lappend candidates [list $inst $master [$twin getName]]
}
set swapped 0
foreach candidate $candidates {
  lassign $candidate inst master twin
  set pins [get_pins -of_objects [get_cells [$inst getName]]]
  replace_cell $inst $twin
  set setup [worst_through $pins max]
  set hold [worst_through $pins min]
  if {($setup ne "" && $setup < $recover_setup_margin) || ($hold ne "" && $hold < $routed_hold_margin)} {
    replace_cell $inst $master
  } else {
    incr swapped
  }
}
puts "recover: $swapped of [llength $candidates] LVT and SLVT cells to RVT"

# flops that repair upsized go back to x1 where their paths keep both margins; an x1 flop is narrower, so it
# stays legal where it stands, and only its nets are routed again
set returned {}
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(SDFH|DFFHQN)x[2-4]_(ASAP7_75t_.+)$} $master -> kind flavor] || [$inst isDoNotTouch]} {
    continue
  }
  set pins [get_pins -of_objects [get_cells [$inst getName]]]
  replace_cell $inst ${kind}x1_$flavor
  set setup [worst_through $pins max]
  set hold [worst_through $pins min]
  if {($setup ne "" && $setup < $recover_setup_margin) || ($hold ne "" && $hold < $routed_hold_margin)} {
    replace_cell $inst $master
    lappend kept "[$inst getName] $master"
    continue
  }
  lappend returned "[$inst getName] $master"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
set out [open $report_dir/flops.txt w]
puts $out "returned to x1 [llength $returned]"
puts $out [join $returned \n]
puts $out "kept [llength $kept]"
puts $out [join $kept \n]
close $out

# legalized and routed again
detailed_placement
check_placement
global_route -end_incremental -verbose
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $report_dir/drc.rpt

# repairs on extracted wires, where the layout tool's hooks give them
if {[info procs repair_routed] ne ""} {
  unset_dont_use $hold_delay_cells
  repair_routed $bottom_layer $top_layer
}
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/recover/recovered.spef
read_spef $build_dir/recover/recovered.spef
write_summary $report_dir/after.txt

save_stage $build_dir/recover $design
