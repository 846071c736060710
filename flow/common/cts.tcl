# LEVEL names the settings under flow/

source [file join [file dirname [info script]] setup.tcl]
source $root/flow/$::env(LEVEL)/settings.tcl
source $root/flow/common/summary.tcl

read_corner_libraries
read_db $build_dir/place/$design.odb
set_mode func
read_constraints $sdc_file
set_dont_use $layout_dont_use
set tree_options {}
set hold_options {}
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}

set block [ord::get_db_block]

# port buffers
# an output that an inverter alone drives needs none, because sign-off counts the inverter as its buffer
unset_dont_use $port_buffer
buffer_ports -inputs -buffer_cell $port_buffer
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  set masters [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
  if {[lsearch -not -regexp $masters {^(BUF|INV)}] >= 0} {
    insert_buffer -buffer_cell $port_buffer -load_pins [get_ports [$port getName]] \
      -buffer_name output_buffer -net_name output_buffer
  }
}
set_dont_use $port_buffer

# cells from a divider register to its root mux, through single-input cells
proc divider_path {inst mux depth} {
  if {$inst eq $mux} {
    return [list $mux]
  }
  if {$depth == 0} {
    return {}
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      set next [$load getInst]
      set inputs 0
      foreach pin [$next getITerms] {
        incr inputs [$pin isInputSignal]
      }
      if {$next ne $mux && $inputs != 1} {
        continue
      }
      set rest [divider_path $next $mux [expr {$depth - 1}]]
      if {[llength $rest] > 0} {
        return [concat [list $inst] $rest]
      }
    }
  }
  return {}
}

# each divider's path to its root mux sized up
set divider_cells {}
set divider_paths {}
foreach divider $clock_dividers {
  lassign $divider register_name mux_name masters
  set path [divider_path [$block findInst $register_name] [$block findInst $mux_name] 4]
  if {[llength $path] != [llength $masters]} {
    error "cts: $register_name reaches $mux_name through [llength $path] cells, and [llength $masters] masters are given"
  }
  foreach inst $path master $masters {
    replace_cell $inst $master
  }
  lappend divider_paths $path
  set divider_cells [concat $divider_cells $path]
}

# dividers and root muxes next to the clock pin, in the top rows
set root_cells $divider_cells
foreach inst [$block getInsts] {
  foreach pattern $clock_root_cells {
    if {[string match $pattern [$inst getName]] && $inst ni $root_cells} {
      lappend root_cells $inst
    }
  }
}
set pin_box [lindex [[$block findBTerm $clock_root_port] getBPins] 0]
set pin_box [$pin_box getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_width 0
foreach inst $root_cells {
  incr row_width [[$inst getMaster] getWidth]
}
set x [expr {$pin_x - $row_width / 2}]
set y [expr {[$core yMax] - $row_height}]
foreach inst $root_cells {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr x [[$inst getMaster] getWidth]
}
detailed_placement
foreach inst $root_cells {
  $inst setPlacementStatus FIRM
}
estimate_parasitics -placement

# tree
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -buf_list $clock_tree_buffers -sink_clustering_size $clock_cluster_size {*}$tree_options

# divider registers on the port net, and their paths kept as they are by later repairs
set root_net [[$block findBTerm $clock_root_port] getNet]
foreach path $divider_paths {
  set clock_pin [[lindex $path 0] findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $root_net
  foreach inst $path {
    set_dont_touch [$inst getName]
  }

  # a register that reads the divider register straight from its output (the next one in a scan chain) is
  # given a buffer of its own, since hold repair does not pad a net that carries a generated clock's source
  set register [lindex $path 0]
  foreach iterm [$register getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set inst [$load getInst]
      if {[[$inst getMaster] isSequential] && $inst ni $path} {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins "[$inst getName]/[[$load getMTerm] getName]"] \
          -buffer_name divider_output -net_name divider_output
      }
    }
  }
}
detailed_placement

# port budgets follow the tree
set ::clock_tree_built 1
read_modes
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
set report_dir $build_dir/cts/reports
file mkdir $report_dir
write_summary $report_dir/tree.txt

# setup and hold repair, both modes at both corners
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin {*}$hold_options
set_dont_use $hold_delay_cells
detailed_placement
check_placement

estimate_parasitics -placement
write_summary $report_dir/summary.txt
report_clock_latency > $report_dir/clock_latency.rpt
report_clock_skew > $report_dir/clock_skew.rpt
report_checks -group_path_count 5 -format full_clock_expanded > $report_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $report_dir/hold_paths.rpt

save_stage $build_dir/cts $design
