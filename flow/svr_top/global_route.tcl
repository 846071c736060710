source [file join [file dirname [info script]] .. common setup.tcl]
source $root/flow/svr_top/backend.tcl
source $root/flow/svr_top/reports.tcl

read_top_libraries
read_db $build_dir/cts/$design.odb
set ::clock_tree_built 1
read_top_modes
set_dont_use $layout_dont_use
unset_dont_use $hold_delay_cells
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]
set report_dir $build_dir/route/reports
file mkdir $report_dir

# every third track of the reserved layer is covered along the whole die by obstructions and supply metal,
# so no signal can take it
set tech [[ord::get_db] getTech]
set reserved [$tech findLayer $reserved_layer]
set covers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $reserved} {
    lappend covers [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $reserved} {
          set spacing [$reserved getSpacing [expr {min([$box getDX], [$box getDY])}] 0]
          lappend covers [list [expr {[$box xMin] - $spacing}] [expr {[$box xMax] + $spacing}] \
            [expr {[$box yMin] - $spacing}] [expr {[$box yMax] + $spacing}]]
        }
      }
    }
  }
}
set die [$block getDieArea]
set tracks [[$block findTrackGrid $reserved] getGridX]
set half_width [expr {[$reserved getWidth] / 2}]
set open_tracks 0
for {set index 0} {$index < [llength $tracks]} {incr index $reserved_track_period} {
  set x [lindex $tracks $index]
  set spans {}
  foreach cover $covers {
    lassign $cover cx0 cx1 cy0 cy1
    if {$x + $half_width > $cx0 && $x - $half_width < $cx1} {
      lappend spans [list $cy0 $cy1]
    }
  }
  set y [$die yMin]
  foreach span [lsort -integer -index 0 $spans] {
    if {[lindex $span 0] > $y} {
      break
    }
    set y [expr {max($y, [lindex $span 1])}]
  }
  if {$y < [$die yMax]} {
    incr open_tracks
  }
}
puts "route: [llength $covers] obstructions and supply shapes on $reserved_layer, $open_tracks reserved tracks left open"
if {$open_tracks > 0} {
  error "route: $open_tracks reserved $reserved_layer tracks are open to signals"
}

# global route
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
dict for {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $report_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
stage_reports $report_dir/global

# repairs on the global routes
set repair_options {}
if {[info exists ::env(REPAIR_DESIGN_OPTIONS)]} {
  set repair_options $::env(REPAIR_DESIGN_OPTIONS)
}
global_route -start_incremental
repair_design {*}$repair_options
repair_timing -setup -setup_margin $setup_margin -sequence $setup_moves {*}$setup_options
repair_timing -hold -hold_margin $hold_margin {*}$hold_options
# a weak delay cell on a long net can break the slew limit that repair_design met before it
repair_design {*}$repair_options
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repaired.rpt -verbose
estimate_parasitics -global_routing
stage_reports $report_dir/repaired

# detailed routing starts only from a global route with timing nearly met
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
if {$setup_slack < -$global_setup_limit || $hold_slack < -$global_hold_limit} {
  error [format "route: setup %.1f ps and hold %.1f ps at global route" $setup_slack $hold_slack]
}
file mkdir $build_dir/route
write_db $build_dir/route/$design.global.odb
