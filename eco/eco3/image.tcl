# RESOLUTION in um per pixel; the picture shows the used spares, the cells they reach and the wires of the
# change, in a window around the spares

set root [file normalize [file join [file dirname [info script]] .. ..]]
source $root/flow/common/kit.tcl
source $root/flow/svr_top/settings.tcl
set eco_dir [file join [file dirname $build_dir] eco3]
if {[info exists ::env(ECO3_DIR)]} {
  set eco_dir [file normalize $::env(ECO3_DIR)]
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $extra_lefs] {
  read_lef $lef
}
read_def $eco_dir/final/$design.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the spares and nets of the change, from the routing stage's records
proc column {path index} {
  set file [open $path]
  gets $file
  set names {}
  while {[gets $file line] >= 0} {
    lappend names [lindex [split $line ,] $index]
  }
  close $file
  return $names
}
set spares [column $eco_dir/route/spares_used.csv 1]
set nets [column $eco_dir/route/nets.csv 0]

# the window: the used spares with 15 um around them
set margin [expr {15 * $dbu}]
set die [$block getDieArea]
set x0 [$die xMax]
set y0 [$die yMax]
set x1 [$die xMin]
set y1 [$die yMin]
foreach name $spares {
  set box [[$block findInst $name] getBBox]
  set x0 [expr {min($x0, [$box xMin] - $margin)}]
  set y0 [expr {min($y0, [$box yMin] - $margin)}]
  set x1 [expr {max($x1, [$box xMax] + $margin)}]
  set y1 [expr {max($y1, [$box yMax] + $margin)}]
}
set area [list [expr {max($x0, [$die xMin]) / double($dbu)}] [expr {max($y0, [$die yMin]) / double($dbu)}] \
  [expr {min($x1, [$die xMax]) / double($dbu)}] [expr {min($y1, [$die yMax]) / double($dbu)}]]

# the supply wires, obstructions, other signal wires and every other cell would hide them
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
}
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
set kept [dict create]
foreach name $spares {
  dict set kept $name 1
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  } elseif {[$net getName] in $nets} {
    foreach iterm [$net getITerms] {
      dict set kept [[$iterm getInst] getName] 1
    }
  } elseif {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![dict exists $kept [$inst getName]]} {
    odb::dbInst_destroy $inst
  }
}
save_image -resolution $::env(RESOLUTION) -area $area $::env(IMAGE)
