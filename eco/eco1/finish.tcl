source [file join [file dirname [info script]] .. .. flow common setup.tcl]
source $root/flow/svr_top/backend.tcl
source $root/flow/svr_top/reports.tcl

set eco_dir $root/build/eco1
read_top_libraries
read_db $eco_dir/route/$design.odb
set ::clock_tree_built 1
read_top_modes
set_dont_use $layout_dont_use
unset_dont_use $hold_delay_cells
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]
set report_dir $eco_dir/final/reports
file mkdir $report_dir

# the cells and nets of the change, from the routing stage's record
set new_cells {}
set eco_nets {}
set record [open $eco_dir/route/reports/changes.txt]
foreach line [split [read $record] \n] {
  lassign $line kind name
  switch -- $kind {
    cell {lappend new_cells $name}
    new_net - changed_net {lappend eco_nets $name}
  }
}
close $record

# repair may touch only the new cells and the nets of the change
foreach inst [$block getInsts] {
  if {[$inst getName] ni $new_cells} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getName] ni $eco_nets} {
    $net setDoNotTouch 1
  }
}
set new_cell_patterns {eco1_* u_clocks.reset_extension* u_clocks.reset_released_previous*}

# timing on the routed wires
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
dict for {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
lassign [split $routing_layers -] bottom_layer top_layer
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/route/$design.spef
read_spef $eco_dir/route/$design.spef
set routed_setup [worst_slack -max]
set routed_hold [worst_slack -min]
puts [format "eco1: setup %.1f ps, hold %.1f ps on the routed wires" $routed_setup $routed_hold]
report_checks -path_delay min -through [get_cells $new_cell_patterns] -group_path_count 5 > $report_dir/hold_new_cells.rpt
report_checks -path_delay max -through [get_cells $new_cell_patterns] -group_path_count 5 > $report_dir/setup_new_cells.rpt

# one round of repair on the new cells, routed again where nets changed
set repair_options {}
if {[info exists ::env(REPAIR_DESIGN_OPTIONS)]} {
  set repair_options $::env(REPAIR_DESIGN_OPTIONS)
}
if {$routed_hold < $routed_hold_margin || $routed_setup < $setup_margin} {
  set start_cells [dict create]
  foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [$inst getPlacementStatus]
  }
  global_route -start_incremental
  if {$routed_setup < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -sequence $setup_moves {*}$setup_options
  }
  repair_timing -hold -hold_margin $routed_hold_margin {*}$hold_options
  repair_design {*}$repair_options
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] && $name ni $new_cells} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] && $name ni $new_cells} {
      $inst setPlacementStatus [dict get $start_cells $name]
    }
  }
  foreach name $eco_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $report_dir/drc_repaired.rpt -verbose 1
}

foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# fill and supplies
filler_placement $fill_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement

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
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/final/$design.spef
read_spef $eco_dir/final/$design.spef
stage_reports $report_dir
report_wire_length -summary > $report_dir/wire_length.rpt
