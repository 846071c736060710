# RESOLUTION in um per pixel; AREA, if given, is a window in um (x0 y0 x1 y1) that shows the new cells alone

set root [file normalize [file join [file dirname [info script]] .. ..]]
source $root/flow/common/kit.tcl
source $root/flow/svr_top/settings.tcl
set eco_dir $root/build/eco1

read_lef $tech_lef
foreach lef [concat $cell_lefs $extra_lefs] {
  read_lef $lef
}
read_def $eco_dir/final/$design.def

# the supply wires would hide the cells
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}

if {[info exists ::env(AREA)]} {
  # the new cells alone, without wires, beside the macros
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![[$inst getMaster] isBlock] && ![string match eco1_* $name] && ![string match u_clocks.reset_extension* $name] \
        && ![string match u_clocks.reset_released_previous* $name]} {
      odb::dbInst_destroy $inst
    }
  }
  save_image -resolution $::env(RESOLUTION) -area $::env(AREA) $::env(IMAGE)
} else {
  save_image -resolution $::env(RESOLUTION) $::env(IMAGE)
}
