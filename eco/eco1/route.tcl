source [file join [file dirname [info script]] .. .. flow common setup.tcl]
source $root/flow/svr_top/backend.tcl

set eco_dir $root/build/eco1
read_top_libraries
read_db $build_dir/final/$design.odb
set ::clock_tree_built 1
read_top_modes
set_dont_use $layout_dont_use
unset_dont_use $hold_delay_cells
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
}
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]
set report_dir $eco_dir/route/reports
file mkdir $report_dir

proc instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco1: no instance $name in the start database"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco1: [$inst getName]/$pin is unconnected"
  }
  return $net
}

proc master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "eco1: no master $name"
  }
  return $master
}

# every start cell keeps its place; the fill comes back after routing
remove_fillers
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
dict for {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
set start_status {}
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}

# the sequencer as placed in release 1.0
set sync_stage2 [instance u_clocks.u_reset_sync.u_stage2]
set released [pin_net $sync_stage2 QN]
set history {}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend history [instance "u_clocks.reset_history\[$bit\]\$_DFF_P_"]
}
set divider_request [instance {u_clocks.divider_reset_request$_DFF_P_}]
set datapath_request [instance {u_clocks.datapath_reset_request$_DFF_P_}]
set last_history [lindex $history 7]
set clock_net [pin_net $last_history CLK]
set scan_enable_net [pin_net $last_history SE]
set scan_from_net [pin_net $last_history SI]
set changed_nets [list $released $clock_net $scan_enable_net $scan_from_net]

# the three loads of the synchronized reset in release 1.0, which the held reset takes over
set released_loads {}
foreach iterm [$released getITerms] {
  if {[$iterm isInputSignal]} {
    lappend released_loads $iterm
  }
}
# each of them must reach the D pin of one of the sequencer's three registers, directly or through an
# inverter
proc fed_register {inst registers depth} {
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach sink [[$output getNet] getITerms] {
      set next [$sink getInst]
      if {$next in $registers && [[$sink getMTerm] getName] eq "D"} {
        return $next
      }
      if {$depth > 0 && [string match INV* [[$next getMaster] getName]]} {
        set found [fed_register $next $registers [expr {$depth - 1}]]
        if {$found ne ""} {
          return $found
        }
      }
    }
  }
  return ""
}

set expected_registers [list [lindex $history 0] $divider_request $datapath_request]
foreach iterm $released_loads {
  set register [fed_register [$iterm getInst] $expected_registers 1]
  if {$register eq ""} {
    error "eco1: [[$iterm getInst] getName] does not feed one of the sequencer's three registers"
  }
  set expected_registers [lsearch -all -inline -not -exact $expected_registers $register]
}
if {[llength $released_loads] != 3 || [llength $expected_registers] != 0} {
  error "eco1: the synchronized reset has [llength $released_loads] loads, one gate for each of three registers expected"
}

# new cells and nets
set new_cells {}
set new_nets {}
proc new_net {name} {
  global new_nets
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  lappend new_nets $net
  return $net
}

proc new_cell {master_name name connections} {
  global new_cells
  set inst [odb::dbInst_create [ord::get_db_block] [master $master_name] $name]
  dict for {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  lappend new_cells $inst
  return $inst
}

# the registers take the names that synthesis gives the patched rtl, with the brackets escaped as in the
# rest of the database, since a plain bracket reads as a bus index in DEF
set scan_flop SDFHx1_ASAP7_75t_R
set previous_out [new_net eco1_reset_released_previous_n]
set previous [new_cell $scan_flop {u_clocks.reset_released_previous$_DFF_P_} \
  [dict create CLK $clock_net D $released SE $scan_enable_net SI $scan_from_net QN $previous_out]]

set not_load [new_net eco1_extension_hold]
new_cell OR2x2_ASAP7_75t_R eco1_extension_hold_or [dict create A $released B $previous_out Y $not_load]

# extension: bit 0 takes the load, every later bit the load or the bit before
set extension_out {}
set scan_from $previous_out
for {set bit 0} {$bit < 11} {incr bit} {
  set data [new_net "eco1_extension_next_$bit"]
  if {$bit == 0} {
    new_cell NOR2x1_ASAP7_75t_R eco1_extension_load_nor [dict create A $released B $previous_out Y $data]
  } else {
    new_cell NAND2x1_ASAP7_75t_R "eco1_extension_next_nand_$bit" \
      [dict create A [lindex $extension_out end] B $not_load Y $data]
  }
  set out [new_net "eco1_reset_extension_n_$bit"]
  new_cell $scan_flop [format {u_clocks.reset_extension\[%d\]$_DFF_P_} $bit] \
    [dict create CLK $clock_net D $data SE $scan_enable_net SI $scan_from QN $out]
  lappend extension_out $out
  set scan_from $out
}

# held reset, in both polarities
set extension_last_n [lindex $extension_out 10]
set held [new_net eco1_reset_held]
set unheld [new_net eco1_reset_unheld]
new_cell NAND2x2_ASAP7_75t_R eco1_reset_held_nand [dict create A $extension_last_n B $released Y $held]
new_cell AND2x2_ASAP7_75t_R eco1_reset_unheld_and [dict create A $extension_last_n B $released Y $unheld]

# the three loads of the synchronized reset move to the held reset
foreach iterm $released_loads {
  $iterm disconnect
  $iterm connect $unheld
}

# the history clears whenever the held reset falls
for {set bit 1} {$bit < 8} {incr bit} {
  set flop [lindex $history $bit]
  set shifted [pin_net $flop D]
  lappend changed_nets $shifted
  set data [new_net "eco1_reset_history_next_$bit"]
  [$flop findITerm D] disconnect
  new_cell AND2x2_ASAP7_75t_R "eco1_reset_history_and_$bit" [dict create A $shifted B $held Y $data]
  [$flop findITerm D] connect $data
}

# the new flops join the chain ahead of reset_history[7]
[$last_history findITerm SI] disconnect
[$last_history findITerm SI] connect $scan_from

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# each new cell starts on the centre of the cells it connects to, and only the new cells move
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "NONE" && [lsearch -exact $new_cells $inst] < 0} {
    $inst setPlacementStatus LOCKED
  }
}
foreach inst $new_cells {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq $clock_net || $net eq $scan_enable_net || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && [lsearch -exact $new_cells $neighbour] < 0} {
        set box [$neighbour getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  if {[llength $xs] == 0} {
    set box [$last_history getBBox]
    set xs [list [$box xMin]]
    set ys [list [$box yMin]]
  }
  $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  $inst setPlacementStatus PLACED
}
detailed_placement
check_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name]} {
    $inst setPlacementStatus [dict get $start_status $name]
  }
}

# the nets whose pins changed lose their wires and are routed again, and nothing else is
foreach net $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt
lassign [split $routing_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $report_dir/drc.rpt -verbose 1

# the record of the change, for the run record
set record [open $report_dir/changes.txt w]
foreach inst $new_cells {
  set box [$inst getBBox]
  puts $record [format "cell %s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
}
foreach net $new_nets {
  puts $record "new_net [$net getName]"
}
foreach net $changed_nets {
  puts $record "changed_net [$net getName]"
}
close $record
puts "eco1: [llength $new_cells] cells and [llength $new_nets] nets added, [llength $changed_nets] nets changed"
save_stage $eco_dir/route $design
