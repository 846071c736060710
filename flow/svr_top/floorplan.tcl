source [file join [file dirname [info script]] .. common setup.tcl]
source $root/flow/svr_top/settings.tcl

read_layouts
read_libraries
read_verilog $build_dir/synth/$design.v
link_design $design
read_constraints $sdc_file

set block [ord::get_db_block]
set db [ord::get_db]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# area of the top's own cells, counting the scan flops that replace the plain ones, and of its macros
set plain_master [$db findMaster DFFHQNx1_ASAP7_75t_R]
set scan_master [$db findMaster ${scan_master_prefix}R]
set scan_growth [expr {([$scan_master getWidth] - [$plain_master getWidth]) * [$scan_master getHeight]}]
set cell_area 0.0
set sram_area 0.0
set lanes {}
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master getName] eq $sram_master} {
    set sram_area [expr {$sram_area + $area}]
    regexp {u_sram([0-9]+)} [$inst getName] -> index
    lappend srams [list $index [$inst getName]]
  } elseif {[$master isBlock]} {
    regexp {u_lane([0-9]+)} [$inst getName] -> index
    lappend lanes [list $index [$inst getName]]
    set lane_master $master
  } else {
    set cell_area [expr {$cell_area + $area}]
    if {[string match DFFHQN* [$master getName]]} {
      set cell_area [expr {$cell_area + $scan_growth}]
    }
  }
}
set cell_area [expr {$cell_area / $dbu / $dbu}]
set sram_area [expr {$sram_area / $dbu / $dbu}]
set lanes [lsort -integer -index 0 $lanes]
set srams [lsort -integer -index 0 $srams]
set lane_width [um [$lane_master getWidth]]
set lane_height [um [$lane_master getHeight]]

# die: the lanes' outlines plus the free area that holds the top's cells, with their taps and repairs, and
# the SRAMs at the target, above a band of rows across the whole core
set site_master [$plain_master getSite]
set row_height [um [$site_master getHeight]]
set site_width [um [$site_master getWidth]]
set band [expr {$lane_band_rows * $row_height}]
set free_area [expr {($cell_area * $placement_growth + $sram_area) / $target_utilization}]

# the spare clusters count as cells, about one for each square of the grid's pitch outside the SRAMs
set spare_area [expr {$spare_cluster_area * ceil(($free_area - $sram_area) / ($spare_pitch * $spare_pitch))}]
set free_area [expr {($cell_area * $placement_growth + $spare_area + $sram_area) / $target_utilization}]
set core_area [expr {[llength $lanes] * $lane_width * $lane_height + $free_area}]
set a $die_aspect
set m $core_margin
set b [expr {$a * (2.0 * $m + $band) + 2.0 * $m}]
set c [expr {2.0 * $m * (2.0 * $m + $band) - $core_area}]
set height [expr {($b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
set rows [expr {int(round(($height - 2 * $m) / $row_height))}]
set sites [expr {int(round(($a * $height - 2 * $m) / $site_width))}]
if {[info exists frozen_core]} {
  lassign $frozen_core rows sites
}
puts [format "floorplan: cells %.1f um2, spares %.1f um2, SRAMs %.1f um2, free %.1f um2, core %.1f um2, %d rows of %d sites" \
  $cell_area $spare_area $sram_area $free_area $core_area $rows $sites]
set core_x1 [expr {$core_margin + $sites * $site_width}]
set core_y1 [expr {$core_margin + $rows * $row_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_x1 + $core_margin}] [expr {$core_y1 + $core_margin}]] \
  -core_area [list $core_margin $core_margin $core_x1 $core_y1]
source $tracks_script
set_routing_layers -signal $routing_layers -clock $clock_routing_layers

set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

# lanes in a row along the south edge, each centred in a quarter of the core
set slot [expr {($core_x1 - $core_x0) / [llength $lanes]}]
set lane_channel [expr {$slot - $lane_width}]
puts [format "floorplan: lane %.2f x %.2f um, channels %.2f um" $lane_width $lane_height $lane_channel]
if {$lane_channel > $max_lane_channel || $lane_channel < 0} {
  puts "floorplan: lane channel [format %.2f $lane_channel] um is outside 0 to $max_lane_channel um"
}

# lane pins on M5 and rows both stay on their grids
set lane_grid 0.432
foreach lane $lanes {
  lassign $lane index name
  set x [expr {$lane_grid * floor(($core_x0 + $index * $slot + $lane_channel / 2) / $lane_grid)}]
  place_macro -macro_name $name -location [list $x [expr {$core_y0 + $band}]] -orientation R0
}


# SRAMs: two groups of four facing pairs (two with eight SRAMs) at the ends of the strip, below the output
# register band.
# A pair holds two SRAMs of one lane, west R180 and east MX, so that both read pins face the channel
# between them and lie at its north end.
set sram [$db findMaster $sram_master]
set sram_width [um [$sram getWidth]]
set sram_height [um [$sram getHeight]]
set passing_pins 0
foreach mterm [$sram getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && ![string match wmask* [$mterm getName]]} {
    incr passing_pins
  }
}
set tracks_per_um 0.0
foreach layer_name $sram_channel_layers {
  set tracks_per_um [expr {$tracks_per_um + 1.0 / [um [[$tech findLayer $layer_name] getPitch]]}]
}
set sram_channel [expr {$site_width * ceil(2 * $passing_pins / ($tracks_per_um * $sram_channel_track_share) / $site_width)}]
set pair_width [expr {2 * $sram_width + $sram_channel}]
# sixteen SRAMs make four pairs a group, eight make two
set lane_pairs [expr {[llength $srams] / 8}]
set group_pairs [expr {2 * $lane_pairs}]
set group_width [expr {$group_pairs * $pair_width + ($group_pairs - 1) * $sram_back_gap}]
puts [format "floorplan: %d write pins pass each SRAM's mask field, channel %.3f um, group %.2f um" $passing_pins $sram_channel $group_width]

set sram_y [expr {$core_y1 - $register_band - $sram_height}]
set group_x [list $core_x0 [expr {$core_x1 - $group_width}]]
set pairs {}
foreach lane {0 1 2 3} {
  for {set half 0} {$half < $lane_pairs} {incr half} {
    set west [expr {$lane + 8 * $half}]
    lappend pairs [list $lane [lindex $srams $west 1] [lindex $srams [expr {$west + 4}] 1]]
  }
}
# where a level's settings ask (sram_pin_clear_layer), each SRAM moves by less than a track towards the centre of
# the strip (direction 1 east, -1 west) so that its pin column lies midway between two tracks of that layer, and no
# via lands on a pin
proc pins_between_tracks {x offset direction} {
  global block sram_pin_clear_layer sram_pin_depth dbu
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $sram_pin_clear_layer]]
  set tracks [$grid getGridX]
  set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  set origin [lindex $tracks 0]
  set pin [expr {round(($x + $offset) * $dbu)}]
  set wanted [expr {$origin + ($pitch - round($sram_pin_depth * $dbu)) / 2}]
  set shift [expr {($direction * ($wanted - $pin)) % $pitch}]
  return [expr {$x + $direction * double($shift) / $dbu}]
}

set position 0
set back_gaps {}
foreach pair $pairs {
  lassign $pair lane west_name east_name
  set group [expr {$lane / 2}]
  set slot_in_group [expr {$position % $group_pairs}]
  set x [expr {[lindex $group_x $group] + $slot_in_group * ($pair_width + $sram_back_gap)}]
  set east_x [expr {$x + $sram_width + $sram_channel}]
  if {[info exists sram_pin_clear_layer]} {
    set direction [expr {$group == 0 ? 1 : -1}]
    set x [pins_between_tracks $x [expr {$sram_width - $sram_pin_depth}] $direction]
    set east_x [pins_between_tracks $east_x 0.0 $direction]
  }
  place_macro -macro_name $west_name -location [list $x $sram_y] -orientation R180
  place_macro -macro_name $east_name -location [list $east_x $sram_y] -orientation MX
  if {$slot_in_group < $group_pairs - 1} {
    set gap_x [expr {$east_x + $sram_width}]
    lappend back_gaps [list $gap_x $sram_y [expr {$gap_x + $sram_back_gap}] [expr {$sram_y + $sram_height}]]
  }
  incr position
}
foreach gap $back_gaps {
  lassign $gap x0 y0 x1 y1
  odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}

# where a level's settings ask (sram_pin_via_keepout), the layer above the pins is obstructed over the macro's
# edge strip, so that no via lands inside the macro beside a pin and every pin is reached on its own layer
if {[info exists sram_pin_via_keepout]} {
  lassign $sram_pin_via_keepout layer_name depth
  set layer [$tech findLayer $layer_name]
  set width [expr {round($depth * $dbu)}]
  foreach entry $srams {
    set inst [$block findInst [lindex $entry 1]]
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R180"} {
      odb::dbObstruction_create $block $layer [expr {[$box xMax] - $width}] [$box yMin] [$box xMax] [$box yMax]
    } else {
      odb::dbObstruction_create $block $layer [$box xMin] [$box yMin] [expr {[$box xMin] + $width}] [$box yMax]
    }
  }
}

# a strip along each SRAM's pin edge takes no cells where a level's settings ask (sram_pin_keepout), so that the
# router reaches every pin along its own track
if {[info exists sram_pin_keepout]} {
  foreach entry $srams {
    set box [[$block findInst [lindex $entry 1]] getBBox]
    set width [expr {round($sram_pin_keepout * $dbu)}]
    if {[[$block findInst [lindex $entry 1]] getOrient] eq "R180"} {
      odb::dbBlockage_create $block [$box xMax] [$box yMin] [expr {[$box xMax] + $width}] [$box yMax]
    } else {
      odb::dbBlockage_create $block [expr {[$box xMin] - $width}] [$box yMin] [$box xMin] [$box yMax]
    }
  }
}

# taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $lane_halo -halo_width_y $lane_halo

# where the channels at the ends of the row are narrower than a spare cluster beside the lanes' halo, they take
# no cells between their end caps, since no spare could reach a register there
if {[info exists end_channel_blockage] && $end_channel_blockage} {
  set first [[$block findInst [lindex $lanes 0 1]] getBBox]
  set last [[$block findInst [lindex $lanes end 1]] getBBox]
  set cap [[$db findMaster $tap_master] getWidth]
  set halo [expr {round($lane_halo * $dbu)}]
  foreach box [list \
    [list [expr {[$core xMin] + $cap}] [$first yMin] [expr {[$first xMin] - $halo - $cap}] [$first yMax]] \
    [list [expr {[$last xMax] + $halo + $cap}] [$last yMin] [expr {[$core xMax] - $cap}] [$last yMax]]] {
    if {[lindex $box 2] > [lindex $box 0]} {
      odb::dbBlockage_create $block {*}$box
      puts [format "floorplan: end channel blocked over %.3f um between its end caps" [um [expr {[lindex $box 2] - [lindex $box 0]}]]]
    }
  }
}

# spare cells
source $root/flow/common/spares.tcl

# power grid: rails and M5/M6 straps over the cells, M7 joins the lanes' M6 pins, M8 and M9 for the chip
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name top -pins M9
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M5 {*}[dict_options $strap_m5]
add_pdn_stripe -grid top -layer M6 {*}[dict_options $strap_m6]
add_pdn_stripe -grid top -layer M7 {*}[dict_options $strap_m7]
add_pdn_stripe -grid top -layer M8 {*}[dict_options $strap_m8]
add_pdn_stripe -grid top -layer M9 {*}[dict_options $strap_m9]
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

define_pdn_grid -name srams -macro -cells $sram_master -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid srams -layer M5 {*}[dict_options $strap_sram_m5]
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

define_pdn_grid -name lanes -macro -cells [$lane_master getName] -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
pdngen

# one M7 track in three stays free over the whole die for the chip's routes between wavelengths. Where such a
# track passes under or beside M7 supply metal, its obstruction stops short of it, since the router would take
# the overlap for a short.
set reserved [$tech findLayer $reserved_layer]
set reserved_width [$reserved getWidth]
set die [$block getDieArea]
set supplies {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $reserved} {
        set spacing [$reserved getSpacing [expr {min([$box getDX], [$box getDY])}] 0]
        lappend supplies [list [expr {[$box xMin] - $spacing}] [expr {[$box xMax] + $spacing}] \
          [expr {[$box yMin] - $spacing}] [expr {[$box yMax] + $spacing}]]
      }
    }
  }
}
set tracks [[$block findTrackGrid $reserved] getGridX]
set kept 0
set shortened 0
for {set index 0} {$index < [llength $tracks]} {incr index $reserved_track_period} {
  set x [lindex $tracks $index]
  set x0 [expr {$x - $reserved_width / 2}]
  set x1 [expr {$x + $reserved_width / 2}]
  set gaps {}
  foreach supply $supplies {
    lassign $supply sx0 sx1 sy0 sy1
    if {$x1 > $sx0 && $x0 < $sx1} {
      lappend gaps [list $sy0 $sy1]
    }
  }
  set y [$die yMin]
  foreach gap [lsort -integer -index 0 $gaps] {
    lassign $gap gy0 gy1
    if {$gy0 > $y} {
      odb::dbObstruction_create $block $reserved $x0 $y $x1 $gy0
    }
    set y [expr {max($y, $gy1)}]
  }
  if {$y < [$die yMax]} {
    odb::dbObstruction_create $block $reserved $x0 $y $x1 [$die yMax]
  }
  if {[llength $gaps] == 0} {
    incr kept
  } else {
    incr shortened
  }
}
puts "floorplan: $kept of [llength $tracks] $reserved_layer tracks kept free over the die, $shortened more beside supply metal"

# pins: stokes under each lane, block output over each SRAM column, clock and reset at the south centre,
# the fabric port and test on the west, and the test ports of the east lanes on the east
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]
set centre [expr {$die_x1 / 2}]
place_pin -pin_name clk_sample -layer $vertical_pin_layer -location [list $centre 0] -force_to_die_boundary
set_io_pin_constraint -pin_names rst_sample_n -region bottom:[expr {$centre - 5}]-[expr {$centre + 5}]

proc bus_bits {bus first count} {
  set names {}
  for {set bit $first} {$bit < $first + $count} {incr bit} {
    lappend names "$bus\[$bit\]"
  }
  return $names
}
proc edge_span {inst} {
  set box [$inst getBBox]
  return "[um [$box xMin]]-[um [$box xMax]]"
}

foreach lane $lanes {
  lassign $lane index name
  set ports [concat [bus_bits stokes_data [expr {128 * $index}] 128] [bus_bits stokes_valid $index 1]]
  set_io_pin_constraint -pin_names $ports -region bottom:[edge_span [$block findInst $name]]
}
# SRAM i gives the words i, i + n, ... of a beat, with n SRAMs
set sram_count [llength $srams]
proc sram_bits {index} {
  global sram_count
  set names {}
  for {set word $index} {$word < 16} {incr word $sram_count} {
    lappend names {*}[bus_bits blk_data [expr {64 * $word}] 64]
  }
  return $names
}
if {[info exists block_pin_span]} {
  # each group's words over a span at its end of the north edge, wider than the group where its pins need it
  # in each span the words follow their SRAMs from west to east, each word's bits in ascending order
  foreach group {0 1} {
    set members {}
    foreach entry $srams {
      lassign $entry index name
      if {($index % 4) / 2 == $group} {
        lappend members [list [[[$block findInst $name] getBBox] xMin] $index]
      }
    }
    set names {}
    foreach member [lsort -integer -index 0 $members] {
      lappend names {*}[sram_bits [lindex $member 1]]
    }
    set span [expr {$group == 0 ? "$core_x0-[expr {$core_x0 + $block_pin_span}]" : "[expr {$core_x1 - $block_pin_span}]-$core_x1"}]
    puts "floorplan: [llength $names] blk_data pins of group $group over $span um"
    set_io_pin_constraint -pin_names $names -region top:$span
    set_io_pin_constraint -pin_names $names -group -order
  }
} else {
  foreach entry $srams {
    lassign $entry index name
    set_io_pin_constraint -pin_names [sram_bits $index] -region top:[edge_span [$block findInst $name]]
  }
}
set_io_pin_constraint -pin_names {blk_clk blk_valid blk_start} -region top:[expr {$centre - 10}]-[expr {$centre + 10}]

set west_ports [get_full_names [get_ports {ahb_* clk_fabric clk_scan test_mode scan_en}]]
set east_ports {}
foreach port [get_ports {scan_in[*] scan_out[*]}] {
  regexp {\[([0-9]+)\]} [get_full_name $port] -> chain
  if {($chain >= 16 && $chain < 32) || $chain >= 36} {
    lappend east_ports [get_full_name $port]
  } else {
    lappend west_ports [get_full_name $port]
  }
}
set_io_pin_constraint -pin_names $west_ports -region left:*
set_io_pin_constraint -pin_names $east_ports -region right:*
place_pins -hor_layers $horizontal_pin_layer -ver_layers $vertical_pin_layer

# scan flops
source $root/flow/common/scan_swap.tcl

save_stage $build_dir/floorplan $design
