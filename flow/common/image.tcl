# LEVEL names the settings under flow/, RESOLUTION is in um per pixel, STAGE (default place) the stage drawn

set root [file normalize [file join [file dirname [info script]] .. ..]]
source $root/flow/common/kit.tcl
source $root/flow/$::env(LEVEL)/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $extra_lefs] {
  read_lef $lef
}
set stage place
if {[info exists ::env(STAGE)]} {
  set stage $::env(STAGE)
}
read_def $build_dir/$stage/$design.def

# the supply wires would hide the cells
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}

save_image -resolution $::env(RESOLUTION) $build_dir/$stage/$design.png
