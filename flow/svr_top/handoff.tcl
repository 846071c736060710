# one corner and one mode a session (CORNER is SS or FF, MODE func or shift), so that no view takes another
# corner's delays; VIEW_DIR receives the files

source [file join [file dirname [info script]] .. common setup.tcl]
source $root/flow/svr_top/settings.tcl
# an ECO's views come from its own finished database
if {[info exists ::env(LEVEL_DIR)]} {
  set build_dir [file normalize $::env(LEVEL_DIR)]
}

set corner $::env(CORNER)
set mode $::env(MODE)
set tag [string tolower $corner]
set view_dir [file normalize $::env(VIEW_DIR)]
file mkdir $view_dir

foreach lib [concat [kit_libs $corner] [list $sram_lib $lane_views/svr_lane_$tag.lib]] {
  read_liberty $lib
}
read_db $build_dir/final/$design.odb
set ::clock_tree_built 1
set ::views_mode $mode
read_constraints $views_sdc
# a metal change's own constraints (HANDOFF_EXTRA_SDC, from the root), read in func after the views'
if {$mode eq "func" && [info exists ::env(HANDOFF_EXTRA_SDC)] && $::env(HANDOFF_EXTRA_SDC) ne ""} {
  read_sdc $root/$::env(HANDOFF_EXTRA_SDC)
}
read_spef $build_dir/final/$design.spef

# constraints with the reference registers of the port budgets written out
write_sdc -map_hpins $view_dir/${design}_${mode}_$tag.sdc
if {$mode ne "func"} {
  exit
}

# timing model
set model_file $view_dir/${design}_$tag.model.lib
write_timing_model -library_name ${design}_$tag $model_file

# the model gives blk_clk no arc, because a clock reaches it, so the arc from clk_sample is measured here over
# the clock pin's slew and the port's load; as in the model, its delays carry no derate and the early group is the
# one with an sdf_cond
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set clock_slews {0 40 80 160 320}
set blk_clk_loads {0.72 1.44 2.88 5.76 11.52 23.04 46.08 92.16 184.32}
set half_fall [expr {[get_property [get_clocks clk_half] period] / 2.0}]
set blk_clk [get_ports blk_clk]
set arc {}
foreach load $blk_clk_loads {
  # a load set after the parasitics is timed wrongly until they are read again
  set_load $load $blk_clk
  read_spef $build_dir/final/$design.spef
  foreach slew $clock_slews {
    set_input_transition $slew [get_ports clk_sample]
    foreach side {min max} {
      dict lappend arc $side,cell_rise $slew [get_property $blk_clk arrival_${side}_rise]
      dict lappend arc $side,cell_fall $slew [expr {[get_property $blk_clk arrival_${side}_fall] - $half_fall}]
      dict lappend arc $side,rise_transition $slew [get_property $blk_clk slew_${side}_rise]
      dict lappend arc $side,fall_transition $slew [get_property $blk_clk slew_${side}_fall]
    }
  }
}

proc table_rows {pairs slews} {
  set rows {}
  foreach slew $slews {
    set row {}
    foreach {key value} $pairs {
      if {$key == $slew} {
        lappend row [format %.2f $value]
      }
    }
    lappend rows "\"[join $row ,]\""
  }
  return [join $rows ",\\\n "]
}

set groups {}
foreach side {min max} {
  lappend groups "      timing() \{" "        related_pin : \"clk_sample\";" "        timing_type : rising_edge;"
  if {$side eq "min"} {
    lappend groups "        sdf_cond : \"1'b1\";"
  }
  foreach table {cell_rise rise_transition cell_fall fall_transition} {
    lappend groups "        $table\(blk_clk_arc\) \{" " values([table_rows [dict get $arc $side,$table] $clock_slews]);" "        \}"
  }
  lappend groups "      \}"
}
set stream [open $model_file]
set text [read $stream]
close $stream

# the model's load index counts from the pin's own capacitance, as a timer does that adds the driving pin
if {![regexp {pin\("blk_clk"\) \{[^\}]*?\n\s+capacitance : ([0-9.]+);} $text -> pin_capacitance]} {
  error "handoff: no capacitance of blk_clk in the timing model"
}
set total_loads [lmap load $blk_clk_loads {format %.4f [expr {$load + $pin_capacitance}]}]
set template [list "  lu_table_template(blk_clk_arc) \{" "    variable_1 : input_net_transition;" \
  "    variable_2 : total_output_net_capacitance;" "    index_1(\"[join $clock_slews ,]\");" \
  "    index_2(\"[join $total_loads ,]\");" "  \}"]

set lines [split $text \n]
set output {}
set in_blk_clk 0
set added 0
foreach line $lines {
  if {[string match "  cell (*" $line]} {
    lappend output {*}$template
  }
  if {$line eq "    pin(\"blk_clk\") \{"} {
    set in_blk_clk 1
  } elseif {$in_blk_clk && $line eq "    \}"} {
    lappend output {*}$groups
    set in_blk_clk 0
    incr added
  }
  lappend output $line
}
if {$added != 1} {
  error "handoff: pin blk_clk not found in the timing model"
}
set stream [open $view_dir/${design}_$tag.lib w]
puts -nonewline $stream [join $output \n]
close $stream
file delete $model_file

if {$corner ne "SS"} {
  exit
}

# abstract
# every layer in use is blocked over the die, and M7 is then opened again over each reserved track that runs
# the full height, by the track's width and spacing either side; a reserved track beside a strap stays blocked
set abstract_file $view_dir/$design.abstract.lef
write_abstract_lef -bloat_occupied_layers $abstract_file

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set reserved [[ord::get_db_tech] findLayer $reserved_layer]
set reserved_width [$reserved getWidth]
set reserved_spacing [$reserved getSpacing]
set channels {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $reserved || [$box getDX] != $reserved_width} {
    continue
  }
  if {[$box yMin] == [$die yMin] && [$box yMax] == [$die yMax]} {
    lappend channels [list [expr {[$box xMin] - $reserved_spacing}] [expr {[$box xMax] + $reserved_spacing}]]
  }
}
if {[llength $channels] == 0} {
  error "handoff: no reserved $reserved_layer track runs the full height of the die"
}

proc microns {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

set y0 [microns [$die yMin]]
set y1 [microns [$die yMax]]
set x [$die xMin]
set reserved_rects {}
foreach channel [lsort -integer -index 0 $channels] {
  lassign $channel x0 x1
  if {$x0 > $x} {
    lappend reserved_rects "     RECT  [microns $x] $y0 [microns $x0] $y1 ;"
  }
  set x $x1
}
if {$x < [$die xMax]} {
  lappend reserved_rects "     RECT  [microns $x] $y0 [microns [$die xMax]] $y1 ;"
}

# supply pins: the straps on M8 and M9
set supply_layers {M8 M9}
set supply_pins {}
foreach {net use} {VDD POWER VSS GROUND} {
  lappend supply_pins "  PIN $net" "    DIRECTION INOUT ;" "    USE $use ;" "    PORT"
  foreach layer $supply_layers {
    lappend supply_pins "      LAYER $layer ;"
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
          lappend supply_pins "        RECT  [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] ;"
        }
      }
    }
  }
  lappend supply_pins "    END" "  END $net"
}

set stream [open $abstract_file]
set lines [split [read $stream] \n]
close $stream
set output {}
set skip ""
set layer ""
set replaced 0
set supplied 0
foreach line $lines {
  if {$skip ne ""} {
    if {$line eq $skip} {
      set skip ""
    }
    continue
  }
  if {[regexp {^  PIN (VDD|VSS)$} $line -> net]} {
    if {$net eq "VDD"} {
      lappend output {*}$supply_pins
      incr supplied
    }
    set skip "  END $net"
    continue
  }
  if {[regexp {^    LAYER (\S+) ;$} $line -> layer]} {
    lappend output $line
    continue
  }
  if {$layer eq $reserved_layer && [string match "     RECT *" $line]} {
    lappend output {*}$reserved_rects
    set layer ""
    incr replaced
    continue
  }
  lappend output $line
}
if {$replaced != 1 || $supplied != 1} {
  error "handoff: the abstract has no single $reserved_layer obstruction or VDD pin to replace"
}
set stream [open $view_dir/$design.lef w]
puts -nonewline $stream [join $output \n]
close $stream
file delete $abstract_file
puts "handoff: [llength $channels] $reserved_layer tracks open over the die in the abstract"
