# LEVEL names the settings under flow/

source [file join [file dirname [info script]] setup.tcl]
source $root/flow/$::env(LEVEL)/settings.tcl

read_libraries
read_db $build_dir/floorplan/$design.odb
read_constraints $sdc_file
set_dont_use $layout_dont_use
if {[info exists ::env(PLACE_HOOKS)]} {
  source $::env(PLACE_HOOKS)
}

# each SRAM's write masks stay on their one tie cell
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![string match TIEHI* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm H] getNet]
  if {$net ne "NULL"} {
    $net setDoNotTouch 1
  }
}

# first placement, for the order of the scan chains
global_placement -density $placement_density
source $root/flow/common/scan_stitch.tcl

# the placer's own repairs ran at high overflow and buffered the top's tracker by a third of its area, so
# placement only weights nets, and the repairs follow on the spread placement
global_placement -timing_driven -keep_resize_below_overflow 0 -density $placement_density
estimate_parasitics -placement

# scan_en is held by case analysis in the functional constraints, and REPAIR_DESIGN_OPTIONS tells the layout
# tool to buffer such nets all the same
set repair_options {}
if {[info exists ::env(REPAIR_DESIGN_OPTIONS)]} {
  set repair_options $::env(REPAIR_DESIGN_OPTIONS)
}
repair_design {*}$repair_options
detailed_placement

# setup repair only where the spread placement left a path late; a level's settings may narrow its moves
# (place_repair_options)
estimate_parasitics -placement
if {[worst_slack -max] < 0} {
  set place_options {}
  if {[info exists place_repair_options]} {
    set place_options $place_repair_options
  }
  repair_timing -setup {*}$place_options
  detailed_placement
}
check_placement

# the scan flops swapped in after the floorplan's connection need their supply pins joined
global_connect

save_stage $build_dir/place $design
write_verilog $build_dir/place/$design.v
